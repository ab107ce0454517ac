# modes
# One constraint file serves both; sign-off names the mode in SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/oic_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oic_top.sdc"]

# lane tile, hardened; the top's timing reads its views at each corner
[[macro]]
name = "oic_tile"
lef = "build/oic_tile/views/oic_tile.lef"
gds = "build/oic_tile/views/oic_tile.gds"
lib = { slow = "build/oic_tile/views/oic_tile_ss.lib", typical = "build/oic_tile/views/oic_tile_tt.lib", fast = "build/oic_tile/views/oic_tile_ff.lib" }

# SRAMs: the kit's LEF, slow and fast views generated from its typical view by the kit's own cell
# ratios, and the project's models, since the kit's have the wrong ports or OR their writes
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "build/macros/fakeregfile_64x64_ss.lib", typical = "build/macros/fakeregfile_64x64_tt.lib", fast = "build/macros/fakeregfile_64x64_ff.lib" }
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { slow = "build/macros/fakeram_256x128_ss.lib", typical = "build/macros/fakeram_256x128_tt.lib", fast = "build/macros/fakeram_256x128_ff.lib" }
model = ["tb/macros/fakeram_256x128.sv"]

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

# register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.forward_request"]
reason = "the register port's request enters the compute domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.acknowledge"]
reason = "the compute domain's acknowledge returns to the register domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.held_write", "u_register_bridge.held_addr", "u_register_bridge.held_wdata"]
reason = "held from the accepted request until its acknowledge falls; the compute side loads them through a clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.core_rdata"]
reason = "held from the end of the access until the request falls; the register side loads it through a clock gate that the synchronized acknowledge opens"

# scan inputs in func mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "scan_in reaches only SI pins, which scan_en held low leaves unselected in func mode; inside each tile the pin feeds a chain's first SI"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_register_bridge.u_register_reset_core_sync.first_stage"]
modes = ["func"]
reason = "rst_reg_n also enters the compute domain, through a two-flop synchronizer on clk_core that keeps the bridge's compute side from taking a request while the register reset is in effect"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "each asynchronous reset reaches only the first flop of its two-flop synchronizer, which gives its domain a synchronous reset"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "in shift the synchronizer flops are links of scan chains and the tester holds both resets inactive; the path from each reset port to its synchronizer is the functional one"

# drivers and loads of the constraints
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan ports get 30% of the period on each side in every mode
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

# functional budgets kept in shift mode, as the constraints write them
[[timing.port]]
name = ["smp_*"]
modes = ["shift"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["thru_in_*"]
modes = ["shift"]
input_ns = [0.0, 0.440]

[[timing.port]]
name = ["thru_out_*"]
modes = ["shift"]
output_ns = [0.0, 0.440]

[[timing.port]]
name = ["dac_*"]
modes = ["shift"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["obs_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
