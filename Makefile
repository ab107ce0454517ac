FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
TOP_CORES ?= 8
PYTHON ?= python3
PICTURE_EXE ?= klayout

.DEFAULT_GOAL := all

include stages.mk
include tools/synthesis.mk
include tools/layout.mk

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LEVELS := oic_tile oic_top

# DFFHQx4 has no scan twin; the platform sets this list, so it goes on the flow's command line
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

# the top runs alone on more threads
cores = $(if $(filter oic_top,$(1)),$(TOP_CORES),$(NUM_CORES))

flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1)/flow \
	NUM_CORES=$(call cores,$(1)) \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	'DONT_USE_CELLS=$(DONT_USE_CELLS)'

results = build/$(1)/flow/results/asap7/$(1)/base
final = build/$(1)/flow/results/asap7/$(1)/eco
floorplan_scripts_oic_tile := $(addprefix flow/scripts/,scan_cells.tcl scan_replace.tcl pins.tcl \
	tile_outline.tcl tile_pins.tcl tile_pdn.tcl tapcell.tcl spare_cells.tcl)
floorplan_scripts_oic_top := $(addprefix flow/scripts/,scan_cells.tcl scan_replace.tcl pins.tcl \
	top_layout.tcl top_outline.tcl top_pins.tcl top_macros.tcl top_pdn.tcl tapcell.tcl spare_cells.tcl) $(LAYOUT_TOOL_SETTINGS_FILES)
place_scripts_oic_tile := $(addprefix flow/scripts/,pins.tcl registers.tcl bit_slices.tcl scan_stitch.tcl)
place_scripts_oic_top := $(addprefix flow/scripts/,pins.tcl registers.tcl top_layout.tcl top_registers.tcl scan_stitch.tcl \
	scan_enable_tree.tcl)
cts_scripts := $(addprefix flow/scripts/,clock_tree_setup.tcl scan_order.tcl clock_tree_repair.tcl)
final_scripts := flow/scripts/upper_layer_rc.tcl flow/scripts/extract.tcl
eco_scripts := flow/scripts/eco.tcl flow/scripts/routed_timing.tcl flow/scripts/extract.tcl

# timing, area and clock figures after a stage; the summary lines go to the run records
stage_report = $(call flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/stage_report.tcl \
	RUN_LOG_NAME_STEM=report_$(2) REPORT_STAGE=$(2) > /dev/null; \
	grep -h '^summary' build/$(1)/flow/logs/asap7/$(1)/base/report_$(2).log

# the layout's settings as its stages see them, without the checkout's own path
flow_settings = $(subst $(CURDIR)/,,$(call flow,$(1))) $(LAYOUT_TOOL_VERSION) $(FLOW_HOME)

# The views come last: a stage drops the stamps of the stages after it, and nothing in the
# level's own chain reads its views.
STAGES_oic_tile := synth 1_synth 2_floorplan 3_place 4_cts 5_1_grt 5_route 6_final 7_eco placed_picture routed_picture 8_views
STAGES_oic_top := $(STAGES_oic_tile)

.PHONY: all
all: layout check-floorplan

.PHONY: synth-tile synth-top
synth-tile: synth-oic_tile
synth-top: synth-oic_top

# The flow starts from the synthesized netlist as its own result, so it never reruns synthesis.
# Each stage restarts from the saved database of the one before.
define level_rules
KEY_$(1)_1_synth := $$(call key,flow/$(1)/config.mk flow/common.mk,$$(KEY_$(1)_synth) $$(KEY_macros_views) $$(level_views_key_$(1)),$$(call flow_settings,$(1)))
KEY_$(1)_2_floorplan := $$(call key,$$(floorplan_scripts_$(1)),$$(KEY_$(1)_1_synth))
KEY_$(1)_3_place := $$(call key,$$(place_scripts_$(1)) $$(placed_check_scripts),$$(KEY_$(1)_2_floorplan))
KEY_$(1)_4_cts := $$(call key,$$(cts_scripts) flow/scripts/stage_report.tcl,$$(KEY_$(1)_3_place),$$(CLOCK_TREE_LIMITS))
KEY_$(1)_5_1_grt := $$(call key,flow/scripts/stage_report.tcl,$$(KEY_$(1)_4_cts))
KEY_$(1)_5_route := $$(call key,,$$(KEY_$(1)_5_1_grt))
KEY_$(1)_6_final := $$(call key,$$(final_scripts) flow/scripts/stage_report.tcl,$$(KEY_$(1)_5_route),$$(EXTRACT_EXE))
KEY_$(1)_7_eco := $$(call key,$$(eco_scripts),$$(KEY_$(1)_6_final),$$(ECO_HOLD_REPAIR_OPTIONS) $$(EXTRACT_EXE))
KEY_$(1)_8_views := $$(call key,flow/scripts/write_views.tcl,$$(KEY_$(1)_7_eco))
KEY_$(1)_placed_picture := $$(call key,flow/scripts/layout_picture.py,$$(KEY_$(1)_3_place),$$(PICTURE_EXE))
KEY_$(1)_routed_picture := $$(call key,flow/scripts/layout_picture.py,$$(KEY_$(1)_7_eco),$$(PICTURE_EXE))

$$(call stage_results,$(1),1_synth,$$(call results,$(1))/1_synth.odb)
$$(call stage_results,$(1),2_floorplan,$$(call results,$(1))/2_floorplan.odb)
$$(call stage_results,$(1),3_place,$$(call results,$(1))/3_place.odb $$(call results,$(1))/3_place.def)
$$(call stage_results,$(1),4_cts,$$(call results,$(1))/4_cts.odb)
$$(call stage_results,$(1),5_1_grt,$$(call results,$(1))/5_1_grt.odb)
$$(call stage_results,$(1),5_route,$$(call results,$(1))/5_route.odb)
$$(call stage_results,$(1),6_final,$$(addprefix $$(call results,$(1))/6_final.,odb def v spef))
$$(call stage_results,$(1),7_eco,$$(addprefix $$(call final,$(1))/6_final.,odb def v spef gds))
$$(call stage_results,$(1),8_views,$$(level_views_$(1)))
$$(call stage_results,$(1),placed_picture,build/$(1)/pictures/placed.png)
$$(call stage_results,$(1),routed_picture,build/$(1)/pictures/routed.png)

$$(call stamp,$(1),1_synth): | $$(call stamp,$(1),synth) $$(level_views_stamp_$(1))
	$$(call stage_start,$(1),1_synth,$$(STAGES_$(1)))
	mkdir -p $$(call results,$(1))
	cp build/$(1)/synth/$(1).v $$(call results,$(1))/1_2_yosys.v
	cp build/$(1)/synth/$(1).sdc $$(call results,$(1))/1_2_yosys.sdc
	$$(call flow,$(1)) do-1_synth
	$$(stage_done)

$$(call stamp,$(1),2_floorplan): | $$(call stamp,$(1),1_synth)
	$$(call stage_start,$(1),2_floorplan,$$(STAGES_$(1)))
	$$(call flow,$(1)) do-floorplan
	$$(stage_done)

# the placed stage fails on an illegal macro or an unconnected supply
$$(call stamp,$(1),3_place): | $$(call stamp,$(1),2_floorplan)
	$$(call stage_start,$(1),3_place,$$(STAGES_$(1)))
	$$(call flow,$(1)) do-place
	$$(call write_def,$$(call results,$(1))/3_place.odb,$$(call results,$(1))/3_place.def)
	$$(call placed_check,$(1))
	$$(stage_done)

$$(call stamp,$(1),4_cts): | $$(call stamp,$(1),3_place)
	$$(call stage_start,$(1),4_cts,$$(STAGES_$(1)))
	$$(call flow,$(1)) do-cts
	$$(call stage_report,$(1),4_cts)
	$$(stage_done)

# Global routing fails on overflow; timing is judged from its report before detailed routing.
$$(call stamp,$(1),5_1_grt): | $$(call stamp,$(1),4_cts)
	$$(call stage_start,$(1),5_1_grt,$$(STAGES_$(1)))
	$$(call flow,$(1)) do-5_1_grt
	$$(call stage_report,$(1),5_1_grt)
	$$(stage_done)

$$(call stamp,$(1),5_route): | $$(call stamp,$(1),5_1_grt)
	$$(call stage_start,$(1),5_route,$$(STAGES_$(1)))
	$$(call flow,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	grep -h 'Number of violations' build/$(1)/flow/logs/asap7/$(1)/base/5_2_route.log | tail -1
	$$(stage_done)

$$(call stamp,$(1),6_final): | $$(call stamp,$(1),5_route)
	$$(call stage_start,$(1),6_final,$$(STAGES_$(1)))
	$$(call flow,$(1)) do-finish
	$$(call extract,$(1),$$(call results,$(1)))
	$$(call stage_report,$(1),6_final)
	$$(stage_done)

# The ECO stage repairs what the extracted routed database still misses, routes the changes and
# hands its database to the flow's last steps as a variant of its own, which writes the final
# database, netlist, parasitics and GDS.
$$(call stamp,$(1),7_eco): | $$(call stamp,$(1),6_final)
	$$(call stage_start,$(1),7_eco,$$(STAGES_$(1)))
	rm -rf $$(call final,$(1)) && mkdir -p $$(call final,$(1))
	$$(call flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=7_eco \
		ECO_RESULTS_DIR=$(CURDIR)/$$(call final,$(1))
	grep -h '^eco' build/$(1)/flow/logs/asap7/$(1)/base/7_eco.log
	$$(call flow,$(1)) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=7_eco_slow \
		ECO_PASS=slow CORNERS=slow ECO_RESULTS_DIR=$(CURDIR)/$$(call final,$(1))
	grep -h '^eco' build/$(1)/flow/logs/asap7/$(1)/eco/7_eco_slow.log
	$$(call flow,$(1)) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
	$$(call extract,$(1),$$(call final,$(1)))
	$$(stage_done)

$$(call stamp,$(1),placed_picture): | $$(call stamp,$(1),3_place)
	$$(call stage_start,$(1),placed_picture,placed_picture)
	$$(call picture,$$(call results,$(1))/3_place.def,build/$(1)/pictures/placed.png)
	$$(stage_done)

$$(call stamp,$(1),routed_picture): | $$(call stamp,$(1),7_eco)
	$$(call stage_start,$(1),routed_picture,routed_picture)
	$$(call picture,$$(call final,$(1))/6_final.def,build/$(1)/pictures/routed.png)
	$$(stage_done)
endef

# The final parasitics are OpenROAD's extraction of the final DEF, made as sign-off makes its own.
# The router's extraction of the same layout reads 7 to 12% more net capacitance, and none of its
# settings brings it to sign-off's, so its file is kept beside for the correlation record only.
# $(1) level, $(2) results folder
EXTRACT_EXE ?= openroad
export EXTRACT_EXE
extract = mv $(2)/6_final.spef $(2)/6_final.router.spef && \
	EXTRACT_DEF=$(2)/6_final.def EXTRACT_LEFS="$(call placed_lefs,$(1))" EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	EXTRACT_RC=$(PLATFORM_DIR)/setRC.tcl EXTRACT_SPEF=$(2)/6_final.spef \
	$(EXTRACT_EXE) -exit -no_init -threads $(call cores,$(1)) flow/scripts/extract.tcl > $(2)/extract.log 2>&1 \
	|| { tail -3 $(2)/extract.log; exit 1; }; grep '^extract:' $(2)/extract.log

write_def = ODB_FILE=$(1) DEF_FILE=$(2) $(OPENROAD_EXE) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl

# Illegal macros and unconnected supplies fail the placed stage. The tile's check reads no tile
# abstract, which does not exist yet at that stage.
PLACED_CHECK_EXE ?= openroad
placed_check_scripts := scripts/check_placed.tcl
placed_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(if $(filter oic_top,$(1)),$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(tile_views)/oic_tile.lef)
placed_check = PLACED_DEF=$(call results,$(1))/3_place.def PLACED_LEFS="$(call placed_lefs,$(1))" PLACED_CONFIG=flow/$(1)/config.mk \
	$(PLACED_CHECK_EXE) -exit -no_init -no_splash -threads $(call cores,$(1)) scripts/check_placed.tcl \
	> build/$(1)/flow/logs/asap7/$(1)/base/3_check_placed.log 2>&1; \
	status=$$?; grep -E '(FAIL|PASS|macros:|supply:)' build/$(1)/flow/logs/asap7/$(1)/base/3_check_placed.log; exit $$status

# Tile views for the top, from the routed tile, one session a corner so that each view keeps its
# own clock-to-output. The top reads them at every stage, so its key holds theirs.
tile_views := build/oic_tile/views
level_views_oic_tile = $(addprefix $(tile_views)/oic_tile,.lef _ss.lib _tt.lib _ff.lib .gds)
level_views_key_oic_top = $(KEY_oic_tile_8_views)
level_views_stamp_oic_top = $(call stamp,oic_tile,8_views)

# hand-off views of the top, written the same way
top_views := build/oic_top/views
level_views_oic_top = $(addprefix $(top_views)/oic_top,.lef _ss.lib _tt.lib _ff.lib)
top_typical_macros := $(addprefix $(CURDIR)/,build/macros/fakeregfile_64x64_tt.lib build/macros/fakeram_256x128_tt.lib $(tile_views)/oic_tile_tt.lib)
view_typical_libs_oic_tile =
view_typical_libs_oic_top = 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(top_typical_macros)'

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# $(1) level
define view_rules
$$(call stamp,$(1),8_views): | $$(call stamp,$(1),7_eco)
	$$(call stage_start,$(1),8_views,$$(STAGES_$(1)))
	mkdir -p build/$(1)/views
	$$(call flow,$(1)) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_ss \
		CORNERS=slow VIEW_STAGE=6_final VIEW_LIB=$(CURDIR)/build/$(1)/views/$(1)_ss.lib \
		VIEW_LEF=$(CURDIR)/build/$(1)/views/$(1).lef
	$$(call flow,$(1)) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_tt \
		CORNERS=typical VIEW_STAGE=6_final VIEW_LIB=$(CURDIR)/build/$(1)/views/$(1)_tt.lib $$(view_typical_libs_$(1))
	$$(call flow,$(1)) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_ff \
		CORNERS=fast VIEW_STAGE=6_final VIEW_LIB=$(CURDIR)/build/$(1)/views/$(1)_ff.lib
	$$(if $$(filter oic_tile,$(1)),cp $$(call final,$(1))/6_final.gds $(tile_views)/oic_tile.gds)
	$$(stage_done)
endef
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

# KLayout draws the pictures headless; -d -1 drops its warnings on the DEF's unused layer purposes
picture = mkdir -p $(dir $(2)) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_FILE=$(2) PICTURE_LEFS="$(PICTURE_LEFS)" \
	$(PICTURE_EXE) -z -nc -rx -d -1 -r flow/scripts/layout_picture.py
PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(tile_views)/oic_tile.lef

stage_target = $(call stamp,oic_$(1),$(2))
.PHONY: floorplan-tile place-tile cts-tile route-tile gds-tile floorplan-top place-top cts-top route-top gds-top views-tile views-top
floorplan-tile: $(call stage_target,tile,2_floorplan)
place-tile: $(call stage_target,tile,3_place)
cts-tile: $(call stage_target,tile,4_cts)
route-tile: $(call stage_target,tile,5_route)
gds-tile: $(call stage_target,tile,7_eco)
views-tile: $(call stage_target,tile,8_views)
floorplan-top: $(call stage_target,top,2_floorplan)
place-top: $(call stage_target,top,3_place)
cts-top: $(call stage_target,top,4_cts)
route-top: $(call stage_target,top,5_route)
gds-top: $(call stage_target,top,7_eco)
views-top: $(call stage_target,top,8_views)

# both levels to GDS, the tile's views and the routed pictures
.PHONY: layout
layout: gds-tile views-tile gds-top pictures-routed

# the ECO stage on damaged copies of the routed tile: one that it repairs, and three that it must
# refuse (a path no repair can mend, a route cut short, missing parasitics)
ECO_CASES = damaged unrepairable short_route no_parasitics
.PHONY: test-eco
test-eco: $(call stage_target,tile,6_final)
	for case in $(ECO_CASES); do \
	  tests/eco/run.sh $$case build/eco_cases/$$case $(call flow,oic_tile) || exit 1; \
	done

# The top's floorplan through macro placement with the built tile's abstract made taller by each
# count of rows, and the placed check's macro item on each: every tile must stay inside the core.
FLOORPLAN_ROWS = 0 1 2 3 5
.PHONY: test-floorplan-rows
test-floorplan-rows: $(call stage_target,tile,8_views) $(call stamp,oic_top,synth)
	for rows in $(FLOORPLAN_ROWS); do \
	  tests/floorplan/run.sh $$rows build/floorplan_rows/$$rows $(call flow,oic_top) NUM_CORES=1 || exit 1; \
	done

# the placed check's own tests on small bad inputs
.PHONY: test-check-placed
test-check-placed:
	$(PYTHON) -m unittest discover -s tests -p 'test_check_placed.py'

# floorplan and scan targets, and the check's own test on a bad floorplan
.PHONY: check-floorplan test-check-floorplan
check-floorplan: $(call stage_target,tile,3_place) $(call stage_target,top,3_place) test-check-floorplan
	$(PYTHON) scripts/check_floorplan.py --level oic_tile --config flow/oic_tile/config.mk \
		--def $(call results,oic_tile)/3_place.def --lef-dir $(PLATFORM_DIR)/lef \
		--bit-slices $(call results,oic_tile)/bit_slices.txt
	$(PYTHON) scripts/check_floorplan.py --level oic_top --config flow/oic_top/config.mk \
		--def $(call results,oic_top)/3_place.def --lef-dir $(PLATFORM_DIR)/lef --lef $(tile_views)/oic_tile.lef

test-check-floorplan:
	$(PYTHON) -m unittest discover -s tests -p 'test_check_floorplan.py'

# the locked testbench's held update at 800 ps: it passes on the RTL and fails on two copies whose
# register read of a master word is wrong (a flipped bit, the word from before the update)
.PHONY: test-locked-bench
test-locked-bench:
	$(PYTHON) -m pytest -v -rA -p no:cacheprovider tests/test_locked_bench.py

# The routed top against the same targets, on the final DEF that sign-off reads. Every rule of the
# placed check runs on it: placement, utilization, rows, routing and pin layers, scan flops and
# chains, outline, tiles, channels, memories, keep-outs and port edges. Its utilization also holds
# the clock tree and the repair cells, within the same tolerance.
routed_top_def = $(call final,oic_top)/6_final.def

.PHONY: check-floorplan-routed
check-floorplan-routed: test-check-floorplan
	@test -f $(routed_top_def) || { echo "FAIL $@: $(routed_top_def) is missing"; exit 1; }
	$(PYTHON) scripts/check_floorplan.py --level oic_top --config flow/oic_top/config.mk \
		--def $(routed_top_def) --lef-dir $(PLATFORM_DIR)/lef --lef $(tile_views)/oic_tile.lef

# timing, area and clock figures of a saved stage (REPORT_STAGE, default the placement)
REPORT_STAGE ?= 3_place
.PHONY: report-tile report-top
report-tile:
	test -f $(call results,oic_tile)/$(REPORT_STAGE).odb
	$(call stage_report,oic_tile,$(REPORT_STAGE))
report-top:
	test -f $(call results,oic_top)/$(REPORT_STAGE).odb
	$(call stage_report,oic_top,$(REPORT_STAGE))

# static drop of a saved stage (IR_STAGE, default the placement) at the slow corner
IR_STAGE ?= 3_place
.PHONY: ir-tile ir-top
ir-tile:
	test -f $(call results,oic_tile)/$(IR_STAGE).odb
	$(call flow,oic_tile) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ir_report.tcl RUN_LOG_NAME_STEM=ir_$(IR_STAGE) \
		IR_STAGE=$(IR_STAGE) IR_VOLTAGE=0.63
ir-top:
	test -f $(call results,oic_top)/$(IR_STAGE).odb
	$(call flow,oic_top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ir_report.tcl RUN_LOG_NAME_STEM=ir_$(IR_STAGE) \
		IR_STAGE=$(IR_STAGE) IR_VOLTAGE=0.63

# Cells of the final layout by the stage and step that added them, with area and their share of
# the workload's power at the typical corner from sign-off's table. The counts are held to the
# stage report's and to synthesis'; CELL_CLASS_SIGNOFF= leaves the power out.
CHECKS ?= build/checks
CELL_CLASS_SIGNOFF ?= build/signoff
CELL_CLASS_STAGES := base/1_synth base/2_floorplan base/3_3_place_gp base/3_4_place_resized base/3_place \
	base/4_cts base/5_1_grt base/6_final eco/6_final
cell_class_power = $(if $(CELL_CLASS_SIGNOFF),--power $(CELL_CLASS_SIGNOFF)/$(1)/power/instances.tsv \
	--signoff-report $(CELL_CLASS_SIGNOFF)/$(1)/report.json)

define cell_class_rules
.PHONY: cell-classes-$(1)
cell-classes-$(1): $(foreach stage,$(CELL_CLASS_STAGES),$(CHECKS)/cell_classes/$(1)/$(stage).tsv)
	$(PYTHON) scripts/cell_classes.py --level $(1) --dumps $(CHECKS)/cell_classes/$(1) $(call cell_class_power,$(1)) \
		$(foreach stage,4_cts 5_1_grt 6_final,--stage-report build/$(1)/flow/logs/asap7/$(1)/base/report_$(stage).log) \
		--synthesis build/$(1)/synth/cell_stats.json --rst $(CHECKS)/cell_classes_$(1).rst --csv $(CHECKS)/cell_classes_$(1).csv
endef
$(foreach level,$(LEVELS),$(eval $(call cell_class_rules,$(level))))

.PHONY: cell-classes test-cell-classes
cell-classes: $(foreach level,$(LEVELS),cell-classes-$(level))

test-cell-classes:
	$(PYTHON) -m pytest -q tests/test_cell_classes.py

# pictures of the placed and routed levels, 2000 pixels wide
.PHONY: pictures pictures-routed
pictures: $(call stage_target,tile,placed_picture) $(call stage_target,top,placed_picture)
pictures-routed: $(call stage_target,tile,routed_picture) $(call stage_target,top,routed_picture)

# Hand-off views of both levels for chip integration: GDS, LEF, Liberty at SS, TT and FF, the
# routed netlist, the extracted parasitics, plain constraints for each mode and corner, and for the
# top the pin order of its north and south edges and the SRAMs' generated views. The constraints
# are read back in a fresh timer session on the hand-off netlist and parasitics. Each level's
# hand-off is a stage of its own, keyed on the final layout and the constraints.
handoff := build/handoff
handoff_work := build/handoff_work
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss ff
HANDOFF_CORES ?= 4
handoff_scripts := scripts/handoff_sdc.tcl scripts/check_handoff_sdc.tcl scripts/pin_order.py
handoff_nldm = $(foreach flavour,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(flavour)_$(1)_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(flavour)_$(1)_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz)
handoff_libs_oic_tile = $(call handoff_nldm,$(call upper,$(1)))
handoff_libs_oic_top = $(call handoff_nldm,$(call upper,$(1))) build/macros/fakeregfile_64x64_$(1).lib \
	build/macros/fakeram_256x128_$(1).lib $(tile_views)/oic_tile_$(1).lib
upper = $(subst s,S,$(subst f,F,$(1)))

# $(1) level, $(2) mode, $(3) corner: write the constraints, then read them back
handoff_sdc = mkdir -p $(handoff_work) && \
	HANDOFF_DESIGN=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_CONSTRAINTS=constraints/$(1).sdc \
	HANDOFF_NETLIST=$(handoff)/$(1)/$(1).v HANDOFF_SPEF=$(handoff)/$(1)/$(1).spef \
	HANDOFF_LIBS="$(call handoff_libs_$(1),$(3))" HANDOFF_SDC=$(handoff)/$(1)/$(1)_$(2)_$(3).sdc \
	HANDOFF_FIGURES=$(handoff_work)/$(1)_$(2)_$(3).figures \
	sta -threads $(HANDOFF_CORES) -exit scripts/handoff_sdc.tcl > $(handoff_work)/$(1)_$(2)_$(3).log 2>&1 \
	|| { tail -3 $(handoff_work)/$(1)_$(2)_$(3).log; rm -f $(handoff)/$(1)/$(1)_$(2)_$(3).sdc; exit 1; }; \
	sed -n '/^hand-off constraints of/,$$p' $(handoff_work)/$(1)_$(2)_$(3).log; \
	CHECK_DESIGN=$(1) CHECK_NETLIST=$(handoff)/$(1)/$(1).v CHECK_SPEF=$(handoff)/$(1)/$(1).spef \
	CHECK_LIBS="$(call handoff_libs_$(1),$(3))" CHECK_SDC=$(handoff)/$(1)/$(1)_$(2)_$(3).sdc \
	CHECK_FIGURES=$(handoff_work)/$(1)_$(2)_$(3).figures CHECK_WORK=$(handoff_work)/$(1)_$(2)_$(3) \
	sta -threads $(HANDOFF_CORES) -exit scripts/check_handoff_sdc.tcl > $(handoff_work)/$(1)_$(2)_$(3)_read_back.log 2>&1; \
	status=$$?; sed -n '/^hand-off read-back/,$$p' $(handoff_work)/$(1)_$(2)_$(3)_read_back.log | grep -v '^Warning 1010'; \
	test $$status = 0

# $(1) level, $(2) mode, $(3) corner: the timing view of one mode at one corner, in a session of
# its own, from the final layout and its extracted parasitics
handoff_view = $(call flow,$(1)) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	RUN_LOG_NAME_STEM=handoff_$(2)_$(3) CORNERS=$(if $(filter ss,$(3)),slow,fast) VIEW_STAGE=6_final SIGNOFF_MODE=$(2) \
	VIEW_LIB=$(CURDIR)/$(handoff)/$(1)/$(1)_$(2)_$(3).lib > /dev/null

# $(1) level, handed off from the final results of its ECO stage and the views written from them
define handoff_rules
KEY_$(1)_handoff := $$(call key,constraints/$(1).sdc $$(handoff_scripts) tests/test_handoff.py doc/interface.rst,\
    $$(KEY_$(1)_7_eco) $$(KEY_$(1)_8_views) $$(KEY_oic_tile_8_views) $$(KEY_macros_views),$$(HANDOFF_MODES) $$(HANDOFF_CORNERS))
$$(call stage_results,$(1),handoff,$(handoff)/$(1)/$(1).gds $(handoff)/$(1)/$(1).v)

$$(call stamp,$(1),handoff): | $$(call stamp,$(1),8_views) $$(call stamp,oic_tile,8_views)
	$$(call stage_start,$(1),handoff,handoff)
	rm -rf $(handoff)/$(1) && mkdir -p $(handoff)/$(1)
	cp $$(call final,$(1))/6_final.gds $(handoff)/$(1)/$(1).gds
	cp $$(call final,$(1))/6_final.v $(handoff)/$(1)/$(1).v
	cp $$(call final,$(1))/6_final.spef $(handoff)/$(1)/$(1).spef
	cp $$(addprefix build/$(1)/views/$(1),.lef _tt.lib) $(handoff)/$(1)/
	$$(foreach mode,$$(HANDOFF_MODES),$$(foreach corner,$$(HANDOFF_CORNERS),$$(call handoff_view,$(1),$$(mode),$$(corner)) && )) true
	$$(foreach mode,$$(HANDOFF_MODES),$$(foreach corner,$$(HANDOFF_CORNERS),$$(call handoff_sdc,$(1),$$(mode),$$(corner)) && )) true
	$$(if $$(filter oic_top,$(1)),$$(handoff_top_extras))
	$$(stage_done)
endef

# the top's pin order, which the interface document is held to, and the SRAMs' generated views
handoff_top_extras = $(PYTHON) scripts/pin_order.py --def $(call final,oic_top)/6_final.def --out $(handoff)/oic_top/oic_top_pins.csv && \
	HANDOFF_PIN_ORDER=$(handoff)/oic_top/oic_top_pins.csv $(PYTHON) -m pytest -q tests/test_handoff.py -k interface_table && \
	mkdir -p $(handoff)/oic_top/memories && cp build/macros/*_ss.lib build/macros/*_tt.lib build/macros/*_ff.lib $(handoff)/oic_top/memories/

# Sign-off from the committed files: the layout of both levels, the command on the tile and then
# the top, and the project's own checks on the final layout, with the equivalence proofs of both
# routed netlists beside them. Every step runs; the target fails at the end if any of them failed.
SIGNOFF_CORES ?= 8
.PHONY: signoff signoff-tile signoff-top signoff-requirements
signoff: signoff-requirements
	$(MAKE) --no-print-directory layout
	@status=0; \
	$(MAKE) --no-print-directory signoff-tile || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory -k -j 2 eq-oic_tile-final eq-oic_top-final > build/equivalence.log 2>&1 & \
	proofs=$$!; \
	$(MAKE) --no-print-directory -k checks check-floorplan check-floorplan-routed correlation check-hold-margin \
		|| status=1; \
	wait $$proofs || status=1; \
	$(EQ_SUMMARY) build/equivalence.log; \
	exit $$status

# Every program and Python module that sign-off and the checks use must be present before the
# layouts start, so that a missing one stops the run at once and by name. The tools' includes add
# their own programs.
SIGNOFF_PROGRAMS += signoff openroad sta $(EXTRACT_EXE) $(PICTURE_EXE) $(PYTHON) sha256sum
SIGNOFF_MODULES = pytest

signoff-requirements:
	@for program in $(SIGNOFF_PROGRAMS); do \
	    command -v $$program > /dev/null || { echo "FAIL signoff: the program $$program is not installed"; exit 1; }; \
	done
	@for module in $(SIGNOFF_MODULES); do \
	    $(PYTHON) -c "import $$module" 2> /dev/null || { echo "FAIL signoff: the Python module $$module is not installed"; exit 1; }; \
	done
	@echo "signoff: $(words $(SIGNOFF_PROGRAMS)) programs and $(words $(SIGNOFF_MODULES)) Python modules present"

# SIGNOFF_FLAGS=--release applies the release bars, under which nothing may be open
SIGNOFF_FLAGS ?=

signoff-tile:
	signoff run signoff/oic_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top:
	signoff run signoff/oic_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# the checks that run on every landing; the README names this target
.PHONY: ci
ci:
	bash scripts/ci.sh

.PHONY: clean-layout
clean-layout:
	rm -rf $(foreach level,$(LEVELS),build/$(level)/flow build/$(level)/views build/$(level)/pictures build/$(level)/stamps)

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

.PHONY: handoff
handoff: $(foreach level,$(LEVELS),$(call stamp,$(level),handoff))
	ls -l $(handoff)/*

# the metal-only rehearsals of spare cells at both levels, on copies of the routed levels
include rehearsals.mk

# the tile's layout with other placer seeds, and its path groups
include seeds.mk

# the flow's timing and extraction against sign-off's
include correlation.mk

# the project's own checks beside sign-off; this include turns on second expansion, so it stays last
include tools/checks.mk

# worst hold at FF by class of path, at each level's sign-off and in flat timing of the block
.PHONY: hold-classes test-hold-classes
hold-classes: $(HOLD_CHECKS)/flat-ff.tsv test-hold-classes
	$(PYTHON) scripts/hold_classes.py --signoff oic_tile=build/signoff/oic_tile/timing/func/FF/sta.tsv \
		--signoff oic_top=build/signoff/oic_top/timing/func/FF/sta.tsv --tile-copies oic_top \
		--endpoints flat=$(HOLD_CHECKS)/flat-ff.tsv --csv $(CHECKS)/hold_classes.csv

test-hold-classes:
	$(PYTHON) -m pytest -q tests/test_hold_classes.py
