PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS_DIR = $(PROJECT_DIR)/flow/scripts
MACRO_VIEWS := $(PROJECT_DIR)/build/macros
TILE_VIEWS := $(PROJECT_DIR)/build/oic_tile/views

export PLATFORM = asap7
export DESIGN_NAME = oic_top
export DESIGN_NICKNAME = oic_top

# netlist and constraints from synthesis
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/oic_top/synth/oic_top.v
export SDC_FILE = $(PROJECT_DIR)/build/oic_top/synth/oic_top.sdc

# libraries; the SRAMs have generated slow and fast views, the tile its own abstract
# synthesis maps to LVT and SLVT; the clock gate cell is RVT
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(TILE_VIEWS)/oic_tile.lef
MACRO_SLOW_LIBS = $(MACRO_VIEWS)/fakeregfile_64x64_ss.lib $(MACRO_VIEWS)/fakeram_256x128_ss.lib \
                  $(TILE_VIEWS)/oic_tile_ss.lib
MACRO_FAST_LIBS = $(MACRO_VIEWS)/fakeregfile_64x64_ff.lib $(MACRO_VIEWS)/fakeram_256x128_ff.lib \
                  $(TILE_VIEWS)/oic_tile_ff.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIBS)
export ADDITIONAL_LIBS = $(MACRO_SLOW_LIBS)

# the fake memories have no layout
export GDS_ALLOW_EMPTY = fake.*

# floorplan
include $(PROJECT_DIR)/flow/common.mk
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS_DIR)/top_outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS_DIR)/scan_replace.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS_DIR)/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS_DIR)/top_macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS_DIR)/top_pdn.tcl

# Spare clusters of 12 cells over the spine on a lattice of pitch 22 um, whole within 120 um of
# the west edge, where the LMS unit, the register bridge and the limit monitor are, and half
# elsewhere, plus one beside each group of chain pins that the hop registers serve. A lattice
# point whose nearest place is on a memory, or within half the pitch (11 um, centre to centre) of
# another cluster, moves along its lattice row or column to the nearest free place within 20 um
# that keeps that distance, or is dropped. With the lattice's outer rows 8 to 10 um inside the
# spine, cells at its edges stood 31 um from a cluster; they now run along the edges.
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS_DIR)/spare_cells.tcl
export SPARE_PATTERN = spine
export SPARE_PITCH = 22
export SPARE_DENSE_WIDTH = 120
export SPARE_NEAR_PINS = 4 chain_in_ps 3 chain_out_ps 7 chain_out_ps
export SPARE_PIN_OFFSET = 8
export SPARE_REACH = 20
export SPARE_CLOCK = clk_core

# signals on M1 to M7; M8 and M9 carry power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS_DIR)/top_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.60

# The scan_en tree replaces global placement's buffers once the chains are stitched, ahead of
# repair. A buffer drives at most 32 loads within a box 150 um around (width plus height), and
# the repeaters from the port stand as far apart. The box is widened only for a level of branches
# that would drive fewer than four loads each. This keeps the tree's slews under Liberty's 320 ps
# at the slow corner on the placement's wire estimate.
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS_DIR)/scan_enable_tree.tcl
export SCAN_ENABLE_LOADS = 32
export SCAN_ENABLE_SPAN = 150
export SCAN_ENABLE_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export SCAN_ENABLE_BRANCH_BUFFER = BUFx12f_ASAP7_75t_L
export SCAN_ENABLE_LEAF_BUFFER = BUFx4_ASAP7_75t_L

# clock tree
# The memories' clock pins come off the clock net before the tree is built, and afterwards each
# memory gets a buffer of its own at the depth of the register leaves; the tiles stay on the net
# as sinks with their own insertion delay from their timing views. LVT buffers keep the SLVT share for the logic, and the skew limit keeps the builder from
# spending skew.
export PRE_CTS_TCL = $(FLOW_SCRIPTS_DIR)/clock_tree_setup.tcl
export MEMORY_CELLS = fakeregfile_64x64 fakeram_256x128
export MEMORY_CLOCK_BUFFERS = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# The tiles' leaf buffers are sized after the tree, and a second buffer is added where needed, so
# that each tile's clock pin arrives within the tolerance of the latest one at the slow corner.
export TILE_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export TILE_CLOCK_TOLERANCE = 3
export CTS_ARGS = -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                  -apply_ndr half $(CLOCK_TREE_LIMITS)
export CLOCK_SKEW_LIMIT = 20

# The sinks' clock slew is bounded at 55 ps at the slow corner, which keeps the typical corner
# under sign-off's 60 ps. At 40 ps the tree took 539 buffers and 4.25 mW of the workload's 15.5
# mW; at 55 ps it took 461 and 3.45 mW, with the same setup, hold and clock checks passing.
export CLOCK_SLEW_LIMIT = 55
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS_DIR)/clock_tree_repair.tcl
export LEVEL_SDC = $(SDC_FILE)

# Timing repair gives the slack above its margin to area and threshold voltage, so the top's worst
# path lands anywhere above it: +26.9 ps at release 2.0 and +19.1 ps at 2.1 on the block-state loop,
# whose cells the global-route repair moved from SLVT to LVT with no failing end in view, and
# +17.4 ps in the flow on the LMS unit with the 2.2 margins. The margin is the setup that the top must
# keep at sign-off, release 2.1's +19.1 ps, rounded up.
export SETUP_SLACK_MARGIN = 20

# Hold is repaired once, at global route, where the clock's routes are known. The tree's estimate
# draws the clock wires without their routes, and the global routes brought the registers' clock
# 8 ps later on average and up to 19 ps, so hold repaired after the tree was partly wasted and
# partly undone. The margin is the largest loss of hold slack at FF from global route to the ECO
# stage's timing on paths from registers and macros (11.50 ps on release 2.1's top, into the
# capture SRAMs' write data, make check-hold-margin), rounded up. The ECO stage times the final
# wires with the parasitics that sign-off reads and pads every end under its own margin: the
# largest residual of its timing against sign-off's on the internal paths plus their loss to flat
# timing (1.00 ps on scan links at FF plus 0.59 ps, make correlation), rounded up. The inputs keep
# release 2.1's 8.6 ps at FF, the chip's allowance for early arrival: with their residual of
# 1.07 ps they need 9.6 ps in the ECO stage's timing, 8 ps above its margin.
export CTS_HOLD_REPAIR = 0
export HOLD_SLACK_MARGIN = 12
export ECO_HOLD_SLACK_MARGIN = 2
export ECO_INPUT_HOLD_ALLOWANCE = 8
export ECO_ROUNDS = 2

# The constraints give the inputs one minimum delay at both corners, so the allowance above binds
# at FF, and an input with no hold buffer kept 19.98 ps at SS against release 2.1's 21.53 ps. A
# second pass of the ECO stage at SS alone repairs the inputs to 20 ps above the margin there,
# 22 ps in the stage's timing, which read every input at SS at least 0.39 ps worse than sign-off.
export ECO_SLOW_INPUT_HOLD_ALLOWANCE = 20

# finishing: the tile's layout goes into the top's GDS, and M8 and M9 get a resistance for the
# drop analysis
export ADDITIONAL_GDS = $(TILE_VIEWS)/oic_tile.gds
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS_DIR)/upper_layer_rc.tcl
