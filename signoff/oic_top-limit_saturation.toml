# metal-only rehearsal at the top: a sticky LIMIT_EVENTS[30], set when LIMIT_COUNT saturates,
# made by rewiring spare cells of the routed top
include = ["signoff/oic_top.limits.toml", "signoff/oic_top.common.toml"]
design = "build/eco/limit_saturation/design.json"

# The patched copy's own synthesis builds the block state's products anew, and the equivalence
# check left 96 of their registers undecided against it, so the synthesized netlist is the
# release's with the change made again on it, as the layout made it. The match with the patched
# RTL rests on the rtl check.
[files]
synth = "build/eco/limit_saturation/netlist/oic_top.v"
def = "build/oic_top/flow/results/asap7/oic_top/limit_saturation/6_final.def"
gds = "build/oic_top/flow/results/asap7/oic_top/limit_saturation/6_final.gds"

[frozen]
start = "build/oic_top/flow/results/asap7/oic_top/eco/6_final.def"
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

# The change moves the pins of 18 nets: the outputs of seven spare gates, the spare flop's scan
# link, the five nets of the monitor and the register port that the new logic reads, the read data
# register's old input and the tie nets of two clusters. On trial rewires the router moved between
# none and as many neighbours as nets changed, so the bound is twice the count.
[[goal]]
figure = "nets_rerouted"
max = 36

# At 800 ps no locked run sees bit 118 of the block state's snapshot of partial sums held at
# zero; the held update with seed 3 does.
[[extra_bench]]
top = "oic_tb"
files = ["build/eco/limit_saturation/src/tb/oic_tb_model.sv", "build/eco/limit_saturation/src/tb/oic_tb.sv"]
plusargs = ["+test=update_held +seed=3"]
