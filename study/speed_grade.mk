# Both levels of release 1.2's patched copy at a shorter clk_core period, taken through global
# route in a build folder and flow variant of their own. No release stage reads these files.

STUDY_BUILD ?= build/study
STUDY_PERIOD ?= 800
STUDY_TRIAL ?= base
STUDY_CORES ?= 4
STUDY_VARIANT := speed_grade

# Trials. Each names the RTL patches applied to the copy after the limit monitor's, the extra
# settings of each level's flow, and the trial whose tile views the top reads.
study_trials := base tile_retime tile_lvt tile_keep_vt tile_budget tile_retime_budget \
    tile_lean_budget tile_lean_outline tile_lean_outline_seed2 tile_lean_outline_seed3 top_alone
study_patches_base :=

# the tile's two adders after the chain split across their registers, without added latency
study_patches_tile_retime := tile_retime

# the tile's layout repair without any SLVT cell, or with each cell's Vt from synthesis
study_flow_oic_tile_tile_lvt := 'DONT_USE_CELLS=$(DONT_USE_CELLS) *_ASAP7_75t_SL'
study_flow_oic_tile_tile_keep_vt := POST_PDN_TCL=$(CURDIR)/study/keep_vt.tcl

# The tile's outputs get 15 ps more before their pins, and the chain input's budget counts the
# setup uncertainty once over the hop.
study_patches_tile_budget := port_budget
study_patches_tile_retime_budget := tile_retime port_budget

# The correction's tree in two halves instead of one a branch, which registers 120 bits at edge
# 21 instead of 240. With the outline, the tile starts denser so that its die stays within the
# outline goal.
study_patches_tile_lean_budget := tile_retime_lean port_budget
study_patches_tile_lean_outline := tile_retime_lean port_budget
study_flow_oic_tile_tile_lean_outline := TILE_UTILIZATION=62

# the same with other draws of the placer, to see the spread of a setting's result
study_patches_tile_lean_outline_seed2 := $(study_patches_tile_lean_outline)
study_patches_tile_lean_outline_seed3 := $(study_patches_tile_lean_outline)
study_flow_oic_tile_tile_lean_outline_seed2 := $(study_flow_oic_tile_tile_lean_outline) 'GLOBAL_PLACEMENT_ARGS=-random_seed 2'
study_flow_oic_tile_tile_lean_outline_seed3 := $(study_flow_oic_tile_tile_lean_outline) 'GLOBAL_PLACEMENT_ARGS=-random_seed 3'

# The top alone at other periods, on the tiles of the base trial at 800 ps; a tile's timing
# views hold no period.
study_tile_top_alone := base
study_tile_period_top_alone := 800

study_patches = $(study_patches_$(STUDY_TRIAL))
study_flow_settings = $(study_flow_$(1)_$(STUDY_TRIAL))
study_tile_trial = $(or $(study_tile_$(STUDY_TRIAL)),$(STUDY_TRIAL))

ifeq ($(filter $(STUDY_TRIAL),$(study_trials)),)
$(error STUDY_TRIAL is $(STUDY_TRIAL), which is none of: $(study_trials))
endif

study_root := $(abspath $(STUDY_BUILD))/$(STUDY_PERIOD)
study_dir := $(study_root)/$(STUDY_TRIAL)
study_tile_root := $(abspath $(STUDY_BUILD))/$(or $(study_tile_period_$(STUDY_TRIAL)),$(STUDY_PERIOD))
study_copy := $(study_dir)/copy
study_stamp = $(study_dir)/stamps/$(1).$(KEY_study_$(1))
study_results = $(study_dir)/$(1)/flow/results/asap7/$(1)/$(STUDY_VARIANT)
study_logs = $(study_dir)/$(1)/flow/logs/asap7/$(1)/$(STUDY_VARIANT)
study_reports := $(study_dir)/reports
study_tile_views := $(study_tile_root)/$(study_tile_trial)/oic_tile/views
study_tile_results := $(study_tile_root)/$(study_tile_trial)/oic_tile/flow/results/asap7/oic_tile/$(STUDY_VARIANT)

# sources of the copy, read once it exists
study_sources = $(if $(filter oic_top,$(1)),$(call design_files,$(study_dir)/oic_top.json),\
    $(addprefix $(study_copy)/,$(call design_files,designs/oic_tile.json)))

# The copy: the frozen sources and constraints with the limit monitor's patch, then the trial's
# patches, and the constraints with the compute period replaced.
study_patch_files := $(foreach patch,$(study_patches),study/$(patch).patch)
KEY_study_copy := $(call key,$(study_patch_files) study/period_copy.py constraints/oic_tile.sdc constraints/oic_top.sdc \
    designs/oic_tile.json,$(KEY_eco_copy),$(STUDY_PERIOD) $(study_patches))

$(call study_stamp,copy):
	rm -rf $(study_copy) $(study_dir)/stamps && mkdir -p $(study_copy)/tests $(study_dir)/stamps
	cp -r rtl tb model design.json constraints $(study_copy)/
	cp tests/conftest.py tests/test_model.py $(study_copy)/tests/
	patch -p1 --quiet --no-backup-if-mismatch -d $(study_copy) < $(ECO_PATCH)
	$(foreach patch,$(study_patch_files),patch -p1 --no-backup-if-mismatch -d $(study_copy) < $(patch) && ) true
	$(PYTHON) scripts/eco_design.py $(study_copy) --out $(study_dir)/oic_top.json
	$(PYTHON) study/period_copy.py --period $(STUDY_PERIOD) --out $(study_dir)/constraints $(study_copy)/constraints/oic_tile.sdc \
	    $(study_copy)/constraints/oic_top.sdc
	touch $@

include tools/study.mk

# The release flow with the study's netlist, constraints, folders and thread count; the top reads
# the tile's views written from its global route.
study_flow = $(call flow,$(1)) WORK_HOME=$(study_dir)/$(1)/flow FLOW_VARIANT=$(STUDY_VARIANT) NUM_CORES=$(STUDY_CORES) \
    SYNTH_NETLIST_FILES=$(study_dir)/$(1)/synth/$(1).v SDC_FILE=$(study_dir)/$(1)/synth/$(1).sdc \
    $(if $(filter oic_top,$(1)),TILE_VIEWS=$(study_tile_views)) $(call study_flow_settings,$(1))

# $(1) level, $(2) stage
study_report = $(call study_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/stage_report.tcl \
    RUN_LOG_NAME_STEM=report_$(2) REPORT_STAGE=$(2) > /dev/null && \
    grep -h '^summary' $(call study_logs,$(1))/report_$(2).log > $(study_reports)/$(1)_summary_$(2).txt && \
    cat $(study_reports)/$(1)_summary_$(2).txt

study_groups = $(call study_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/study/level_groups.tcl \
    RUN_LOG_NAME_STEM=groups_$(2) GROUP_STAGE=$(2) GROUP_FILE=$(study_reports)/$(1)_groups_$(2).txt > /dev/null && \
    cat $(study_reports)/$(1)_groups_$(2).txt

study_placed_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
    $(if $(filter oic_top,$(1)),$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
    $(study_tile_views)/oic_tile.lef)

# The placed check runs as in the release, but its result is recorded and the study goes on: a
# macro that a shorter period's larger tile pushes off the core by a few nanometres still gives
# the top's timing.
study_placed_check = PLACED_DEF=$(call study_results,$(1))/3_place.def PLACED_LEFS="$(call study_placed_lefs,$(1))" \
    PLACED_CONFIG=flow/$(1)/config.mk $(PLACED_CHECK_EXE) -exit -no_init -no_splash -threads $(STUDY_CORES) \
    scripts/check_placed.tcl > $(call study_logs,$(1))/3_check_placed.log 2>&1; \
    grep -E '(FAIL|PASS|macros:|supply:)' $(call study_logs,$(1))/3_check_placed.log > $(study_reports)/$(1)_placed_check.txt; \
    cat $(study_reports)/$(1)_placed_check.txt; grep -qE '^$(1): (PASS|FAIL) \(' $(study_reports)/$(1)_placed_check.txt

study_layout_needs_oic_tile :=
study_layout_needs_oic_top = $(if $(filter $(study_root)/$(STUDY_TRIAL),$(study_tile_root)/$(study_tile_trial)),\
    $(call study_stamp,views),$(study_tile_views)/oic_tile.lef)

# The tile's views hold no typical corner for the top, so only the tile's power is estimated.
study_power = $(call study_flow,oic_tile) CORNERS=typical run RUN_SCRIPT=$(CURDIR)/study/level_power.tcl \
    RUN_LOG_NAME_STEM=power_5_1_grt > /dev/null && \
    grep -E '^(Sequential|Combinational|Clock|Macro|Pad|Total)' $(call study_logs,oic_tile)/power_5_1_grt.log \
    > $(study_reports)/oic_tile_power_5_1_grt.txt && cat $(study_reports)/oic_tile_power_5_1_grt.txt

# $(1) level: synthesis to global route as the release runs it, with the stage reports
define study_layout_rules
KEY_study_layout_$(1) := $$(call key,flow/$(1)/config.mk flow/common.mk $$(floorplan_scripts_$(1)) $$(place_scripts_$(1)) \
    $$(placed_check_scripts) $$(cts_scripts) flow/scripts/stage_report.tcl,\
    $$(KEY_study_synth_$(1)) $$(KEY_macros_views) $$(if $$(filter oic_top,$(1)),$$(KEY_study_views)),\
    $$(call study_flow,$(1)) $$(LAYOUT_TOOL_VERSION) $$(CLOCK_TREE_LIMITS))

$$(call study_stamp,layout_$(1)): | $$(call study_stamp,synth_$(1)) $$(study_layout_needs_$(1))
	rm -rf $$(study_dir)/$(1)/flow && mkdir -p $$(call study_results,$(1)) $$(study_reports)
	cp $$(study_dir)/$(1)/synth/$(1).v $$(call study_results,$(1))/1_2_yosys.v
	cp $$(study_dir)/$(1)/synth/$(1).sdc $$(call study_results,$(1))/1_2_yosys.sdc
	$$(call study_flow,$(1)) do-1_synth
	$$(call study_flow,$(1)) do-floorplan
	$$(call study_flow,$(1)) do-place
	$$(call write_def,$$(call study_results,$(1))/3_place.odb,$$(call study_results,$(1))/3_place.def)
	$$(call study_placed_check,$(1))
	$$(call study_report,$(1),3_place)
	$$(call study_flow,$(1)) do-cts
	$$(call study_report,$(1),4_cts)
	$$(call study_flow,$(1)) do-5_1_grt
	$$(call study_report,$(1),5_1_grt)
	touch $$@

# the study's path groups after placement and after global route, and for the tile its power
KEY_study_groups_$(1) := $$(call key,study/level_groups.tcl study/path_groups.tcl study/level_power.tcl,$$(KEY_study_layout_$(1)))

$$(call study_stamp,groups_$(1)): | $$(call study_stamp,layout_$(1))
	$$(call study_groups,$(1),3_place)
	$$(call study_groups,$(1),5_1_grt)
	$$(if $$(filter oic_tile,$(1)),$$(study_power))
	touch $$@
endef

$(eval $(call study_layout_rules,oic_tile))

# The tile's abstract and its slow and fast timing views from its global route, one session a
# corner. Their clock insertion rests on the global routes, not on extracted wires.
KEY_study_views := $(call key,flow/scripts/write_views.tcl,$(KEY_study_layout_oic_tile))
$(eval $(call study_layout_rules,oic_top))

$(call study_stamp,views): | $(call study_stamp,layout_oic_tile)
	mkdir -p $(study_dir)/oic_tile/views
	$(call study_flow,oic_tile) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_ss \
	    CORNERS=slow VIEW_STAGE=5_1_grt VIEW_LIB=$(study_dir)/oic_tile/views/oic_tile_ss.lib \
	    VIEW_LEF=$(study_dir)/oic_tile/views/oic_tile.lef > /dev/null
	$(call study_flow,oic_tile) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_ff \
	    CORNERS=fast VIEW_STAGE=5_1_grt VIEW_LIB=$(study_dir)/oic_tile/views/oic_tile_ff.lib > /dev/null
	touch $@

# Flat timing of the top with its eight tiles, both at global route, with the wires of each level
# estimated from its global routes. The kit's sequential Liberty is copied without the clock
# gate's conditional arc, as the project's flat check reads it.
study_flat := $(study_dir)/flat
study_flat_libs = $(foreach flavour,RVT LVT SLVT,$(CHECK_NLDM)/asap7sc7p5t_AO_$(flavour)_$(1)_nldm_211120.lib.gz \
    $(CHECK_NLDM)/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz $(CHECK_NLDM)/asap7sc7p5t_OA_$(flavour)_$(1)_nldm_211120.lib.gz \
    $(study_flat)/liberty/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib $(CHECK_NLDM)/asap7sc7p5t_SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz) \
    $(CURDIR)/build/macros/fakeregfile_64x64_$(2).lib $(CURDIR)/build/macros/fakeram_256x128_$(2).lib

# $(1) level, $(2) results folder
study_flat_inputs = $(call study_flow,$(1)) RESULTS_DIR=$(2) run RUN_SCRIPT=$(CURDIR)/study/grt_netlist.tcl \
    RUN_LOG_NAME_STEM=flat_inputs GRT_NETLIST=$(study_flat)/$(1).v GRT_SPEF=$(study_flat)/$(1).spef > /dev/null

# $(1) corner in the kit's capitals, $(2) in small letters, $(3) the layout's name for it, which
# the estimated parasitics carry in their file names
study_flat_run = FLAT_LIBS="$(call study_flat_libs,$(1),$(2))" FLAT_TOP=oic_top FLAT_TOP_NETLIST=$(study_flat)/oic_top.v \
    FLAT_TOP_SPEF=$(study_flat)/oic_top_$(3).spef FLAT_BLOCK=oic_tile FLAT_BLOCK_NETLIST=$(study_flat)/oic_tile.v \
    FLAT_BLOCK_SPEF=$(study_flat)/oic_tile_$(3).spef FLAT_SDC=$(study_dir)/constraints/oic_top.sdc SIGNOFF_MODE=func FLAT_CORNER=$(2) \
    GROUP_FILE=$(study_reports)/flat_groups_$(2).txt sta -exit -no_init -threads $(STUDY_CORES) study/flat_groups.tcl \
    > $(study_flat)/flat_$(2).log 2>&1 || { tail -20 $(study_flat)/flat_$(2).log; exit 1; }; cat $(study_reports)/flat_groups_$(2).txt

KEY_study_flat := $(call key,study/grt_netlist.tcl study/flat_groups.tcl study/path_groups.tcl scripts/flat_design.tcl,\
    $(KEY_study_layout_oic_top))

$(call study_stamp,flat): | $(call study_stamp,layout_oic_top)
	rm -rf $(study_flat) && mkdir -p $(study_flat)/liberty $(study_reports)
	$(call study_flat_inputs,oic_tile,$(study_tile_results))
	$(call study_flat_inputs,oic_top,$(call study_results,oic_top))
	for lib in $(CHECK_NLDM)/asap7sc7p5t_SEQ_*VT_[SF][SF]_nldm_220123.lib; do \
	    sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d;}' $$lib > $(study_flat)/liberty/$$(basename $$lib); \
	done
	$(call study_flat_run,SS,ss,slow)
	$(call study_flat_run,FF,ff,fast)
	touch $@

.PHONY: study-speed-grade study-copy study-synth study-tile study-top
study-copy: $(call study_stamp,copy)
study-synth: $(foreach level,$(LEVELS),$(call study_stamp,synth_$(level)))
study-tile: $(call study_stamp,views) $(call study_stamp,groups_oic_tile)
study-top: $(call study_stamp,layout_oic_top) $(call study_stamp,groups_oic_top)
study-speed-grade: $(call study_stamp,flat) $(foreach level,$(LEVELS),$(call study_stamp,groups_$(level)))
