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

# No locked run makes a register write that both resets meet, so only this bench sees the
# bridge's synchronizer of rst_reg_n on clk_core stuck inactive. The core leaves its reset 3 to 8
# clk_core cycles after rst_reg_n falls, while the abandoned request is still high.
[[extra_bench]]
top = "reset_order_tb"
files = ["tests/reset_order_tb.sv"]
plusargs = ["+core_release=3 +reg_phase_ns=1.3", "+core_release=4 +reg_phase_ns=2.5", "+core_release=6 +reg_phase_ns=1.3",
            "+core_release=8 +reg_phase_ns=2.5"]
