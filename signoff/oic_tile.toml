include = ["signoff/oic_tile.limits.toml", "signoff/oic_tile.common.toml"]
design = "designs/oic_tile.json"

[files]
synth = "build/oic_tile/synth/oic_tile.v"
def = "build/oic_tile/flow/results/asap7/oic_tile/eco/6_final.def"
gds = "build/oic_tile/flow/results/asap7/oic_tile/eco/6_final.gds"
