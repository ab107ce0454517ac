# modes
# One constraint file serves both; sign-off names the mode in SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/oic_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oic_tile.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops and the chains are stitched after placement; the RTL leaves scan_in unread and scan_out low"

# spare cells
[[inserted]]
hold = { scan_en = 0 }
ports = []
stage = "layout"
reason = "the floorplan adds clusters of spare cells (spare_*) for metal-only changes: gates with inputs on their cluster's tie cells and open outputs, and scan flops with tied data, linked into the chains, which scan_en = 0 keeps out of function"

# SRAMs of the top, which the top's testbench holds around this tile
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# port budgets of the tile, from the constraints' derivation: every output is a register at its
# pin that keeps 165 ps, and inputs launched in the spine arrive after a register and the spine
# wire, the coefficient word after the lane copy's read access, the chain after the worse feed
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["lane_reset", "lane_skew*", "lane_valid", "lane_code*", "lane_nprev*", "lane_switch", "lane_pole*", "lane_state*"]
input_ns = [0.0, 0.265]

[[timing.port]]
name = ["lane_coef_data*"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["chain_in_ps*"]
input_ns = [0.0, 0.17]

[[timing.port]]
name = ["lane_coef_read", "lane_coef_addr*", "lane_out_valid", "lane_out_code*", "lane_out_corr*", "chain_out_ps*"]
modes = ["func"]
output_ns = [0.0, 0.635]

[[timing.port]]
name = ["lane_coef_read", "lane_coef_addr*", "lane_out_valid", "lane_out_code*", "lane_out_corr*", "chain_out_ps*"]
modes = ["shift"]
output_ns = [0.0, 9.835]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.24]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.24]

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

# the word's reserved top nibble
[[allow]]
what = "unread_input"
names = ["lane_coef_data[60]", "lane_coef_data[61]", "lane_coef_data[62]", "lane_coef_data[63]"]
reason = "every copy holds whole 64-bit words, so each lane's port carries the word's reserved bits 63 to 60, which no field uses"
