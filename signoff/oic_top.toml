include = ["signoff/oic_top.limits.toml", "signoff/oic_top.common.toml"]
design = "design.json"

[files]
synth = "build/oic_top/synth/oic_top.v"
def = "build/oic_top/flow/results/asap7/oic_top/eco/6_final.def"
gds = "build/oic_top/flow/results/asap7/oic_top/eco/6_final.gds"

# At 800 ps no locked run sees bit 118 of the block state's snapshot of partial sums held at
# zero; the held update with seed 3 does, and passes on the unchanged design.
[[extra_bench]]
top = "oic_tb"
files = ["tb/oic_tb_model.sv", "tb/oic_tb.sv"]
plusargs = ["+test=update_held +seed=3"]
