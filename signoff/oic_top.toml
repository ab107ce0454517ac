include = ["signoff/oic_top.limits.toml", "signoff/oic_top.common.toml"]
design = "design.json"

[files]
synth = "build/oic_top/synth/oic_top.v"
def = "build/oic_top/flow/results/asap7/oic_top/eco/6_final.def"
gds = "build/oic_top/flow/results/asap7/oic_top/eco/6_final.gds"
