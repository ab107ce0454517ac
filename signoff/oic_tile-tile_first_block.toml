# metal-only rehearsal in the tile: the output valid held low for the first block after a
# reset, made by rewiring spare cells of the routed tile
include = ["signoff/oic_tile.limits.toml", "signoff/oic_tile.common.toml"]
design = "build/eco/tile_first_block/design.json"

[files]
synth = "build/eco/tile_first_block/synth/oic_tile.v"
def = "build/oic_tile/flow/results/asap7/oic_tile/tile_first_block/6_final.def"
gds = "build/oic_tile/flow/results/asap7/oic_tile/tile_first_block/6_final.gds"

[frozen]
start = "build/oic_tile/flow/results/asap7/oic_tile/eco/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change: spare cells are rewired, and every cell, fill cell and pin stays where the release put it"

# the rehearsal's own targets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change moves the pins of about 15 nets: the outputs of five spare gates, the spare flop's
# scan link, the four fill count bits and the output valid's old input that the new logic reads,
# and the tie nets of one or two clusters. On trial rewires the router moved between none and as
# many neighbours as nets changed, so the bound is twice the count.
[[goal]]
figure = "nets_rerouted"
max = 30
