PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS_DIR = $(PROJECT_DIR)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = oic_tile
export DESIGN_NICKNAME = oic_tile

# netlist and constraints from synthesis
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/oic_tile/synth/oic_tile.v
export SDC_FILE = $(PROJECT_DIR)/build/oic_tile/synth/oic_tile.sdc

# libraries
# synthesis maps to LVT and SLVT; the clock gate cell is RVT
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan
include $(PROJECT_DIR)/flow/common.mk
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS_DIR)/tile_outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS_DIR)/scan_replace.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS_DIR)/tile_pins.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS_DIR)/tile_pdn.tcl

# Spare clusters of 12 cells on a grid of 7 by 3 over the core, about 2% of the routed cells:
# 12.7 by 11.2 um apart, so that no cell is more than 12 um (Manhattan) from the centre of a
# cluster. They are placed after the taps and before the bit slices, which find free sites
# around them, and the clusters stay clear of the two spine rows and the east column.
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS_DIR)/spare_cells.tcl
export SPARE_PATTERN = grid
export SPARE_GRID = 7 3
export SPARE_REACH = 5
export SPARE_CLOCK = clk_core

# routing layers; the top routes over the tile on M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS_DIR)/bit_slices.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.66
# With the spare clusters in, the third of three placer seeds gave both the most setup slack
# once routed (+12.9 ps in the flow's extraction, against +11.4 and +8.2 ps for the first and the
# second) and the smallest clock tree (212 buffers, against 248 and 231), so no setup is bought
# with clock power.
export GLOBAL_PLACEMENT_ARGS = -random_seed 3

# clock tree
# One tree from the clock pin on the spine edge, LVT buffers so that the SLVT share stays for the
# logic, skew bounded so that the builder does not spend it. Timing is repaired after the tree
# with the port budgets taken from it.
export PRE_CTS_TCL = $(FLOW_SCRIPTS_DIR)/clock_tree_setup.tcl
export CTS_ARGS = -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                  -apply_ndr half $(CLOCK_TREE_LIMITS)
export CLOCK_SKEW_LIMIT = 20
export CLOCK_SLEW_LIMIT = 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS_DIR)/clock_tree_repair.tcl
export LEVEL_SDC = $(SDC_FILE)

# Hold is repaired at global route with a margin, the largest loss of hold slack at FF from that
# estimate to the ECO stage's timing on paths from registers and macros (3.23 ps on release 2.1's
# tile, make check-hold-margin), rounded up. The ECO stage times the final wires with the
# parasitics that sign-off reads, and pads every end under its own margin: the largest residual of
# its timing against sign-off's on the internal paths at SS or FF plus their loss to flat timing
# (2.38 ps on scan links at SS, 1.12 ps plus 0.05 ps at FF, make correlation), rounded up. The
# inputs keep the hold slack of release 2.1, 5.0 ps at FF, which the chip is given as its allowance
# for early arrival: with the inputs' residual of 1.18 ps they need 6.2 ps in the ECO stage's timing,
# 4 ps above its margin.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 4
export ECO_HOLD_SLACK_MARGIN = 3
export ECO_INPUT_HOLD_ALLOWANCE = 4
export ECO_ROUNDS = 2

# finishing; the typical corner serves the tile's typical timing view
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
