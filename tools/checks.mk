# the project's own checks beside sign-off: scan shift, four-state reset, flat timing, the summed
# IR drop, the SLVT share and the clock report; also runs alone with make -f tools/checks.mk

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
CHECK_THREADS ?= 4
CHECKS ?= build/checks
CHECK_LEVELS = oic_tile oic_top
CHECK_TOP = oic_top
CHECK_BLOCK = oic_tile

# final: the routed layout, as sign-off judges it; placed: the placed databases, with wires
# estimated from the placement and ideal clocks
CHECK_STAGE ?= final

CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECK_NLDM = $(CHECK_PLATFORM)/lib/NLDM
CHECK_KIT_MODELS = $(wildcard $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v)
CHECK_MACRO_MODELS = tb/macros/fakeregfile_64x64.sv tb/macros/fakeram_256x128.sv
CHECK_RTL = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json 2> /dev/null)
check_results = build/$(1)/flow/results/asap7/$(1)/base
check_final = build/$(1)/flow/results/asap7/$(1)/eco

.SECONDEXPANSION:

.PHONY: checks
checks: check-scan check-xprop check-power-up check-flat-timing check-ir-budget check-vt-share check-clocks check-spares

# inputs of each stage
ifeq ($(CHECK_STAGE),placed)
check_def = $(call check_results,$(1))/3_place.def
check_netlist = $(CHECKS)/placed/$(1).v
check_spef = $(CHECKS)/placed/$(1).spef
CHECK_CLOCKS = ideal
else ifeq ($(CHECK_STAGE),final)
check_def = $(call check_final,$(1))/6_final.def
check_netlist = $(call check_final,$(1))/6_final.v
check_spef = $(call check_final,$(1))/6_final.spef
CHECK_CLOCKS = propagated
else
$(error CHECK_STAGE is $(CHECK_STAGE), not placed or final)
endif

# Files of synthesis and layout are checked for, not made: a check whose input is missing fails.
check_require = for file in $(1); do test -f $$file || { echo "FAIL $@: $$file is missing"; exit 1; }; done
check_own = $(filter $(CHECKS)/%,$(1))

# placed netlists and parasitics estimated from the placement
CHECK_LEFS = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,L SL R,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(CHECK_PLATFORM)/lef/fakeregfile_64x64.lef $(CHECK_PLATFORM)/lef/fakeram_256x128.lef
CHECK_LEFS_oic_top = $(abspath build/oic_tile/views/oic_tile.lef)
CHECK_VIEWS_oic_top = build/oic_tile/views/oic_tile_ss.lib

# The placed DEF is read where the layout left it and never remade from here, so that a check
# cannot start the layout again; its netlist and parasitics are remade when the DEF is newer.
.PHONY: check-placed-inputs
check-placed-inputs:

$(CHECKS)/placed/%.v: check-placed-inputs scripts/placed_netlist.tcl
	@$(call check_require,$(call check_results,$*)/3_place.def)
	mkdir -p $(@D)
	test -f $@ -a $@ -nt $(call check_results,$*)/3_place.def || { \
	NETLIST_LEFS="$(CHECK_LEFS) $(CHECK_LEFS_$*)" NETLIST_DEF=$(call check_results,$*)/3_place.def NETLIST_FILE=$@.tmp \
	    openroad -exit -no_init -threads $(CHECK_THREADS) scripts/placed_netlist.tcl > $(CHECKS)/placed/$*_netlist.log 2>&1 \
	    && mv $@.tmp $@; }

$(CHECKS)/placed/%.spef: check-placed-inputs $$(call check_libs,SS,ss) scripts/placed_parasitics.tcl
	@$(call check_require,$(call check_results,$*)/3_place.def)
	mkdir -p $(@D)
	test -f $@ -a $@ -nt $(call check_results,$*)/3_place.def || { \
	PARASITICS_LEFS="$(CHECK_LEFS) $(CHECK_LEFS_$*)" PARASITICS_LIBS="$(call check_libs,SS,ss) $(CHECK_VIEWS_$*)" \
	    PARASITICS_DEF=$(call check_results,$*)/3_place.def PARASITICS_RC=$(CHECK_PLATFORM)/setRC.tcl PARASITICS_FILE=$@.tmp \
	    openroad -exit -no_init -threads $(CHECK_THREADS) scripts/placed_parasitics.tcl > $(CHECKS)/placed/$*_parasitics.log 2>&1 \
	    && mv $@.tmp $@; }

# Run-time copies of the kit's cell models, one for each threshold flavour, since the kit models
# its RVT cells alone and the flavours share their function.
CHECK_CELLS = $(CHECKS)/cells
$(CHECK_CELLS)/stamp: $(CHECK_KIT_MODELS)
	test -n "$(CHECK_KIT_MODELS)"
	rm -rf $(@D) && mkdir -p $(@D)
	for model in $(CHECK_KIT_MODELS); do for flavour in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(@D)/$$(basename $$model .v)_$$flavour.v; done; done
	touch $@

# Run-time copies of the kit's sequential Liberty. A clock gate whose ENA or SE is held at 1
# would pass no rising edge, because the condition on its falling-only arc disables the default
# arc, and the registers behind it would go untimed; the condition is taken out.
$(CHECKS)/liberty/asap7sc7p5t_SEQ_%_nldm_220123.lib: $(CHECK_NLDM)/asap7sc7p5t_SEQ_%_nldm_220123.lib
	mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d;}' $< > $@.tmp
	mv $@.tmp $@

# $(1) SS or FF, $(2) ss or ff
check_libs = $(foreach flavour,RVT LVT SLVT,$(CHECK_NLDM)/asap7sc7p5t_AO_$(flavour)_$(1)_nldm_211120.lib.gz \
    $(CHECK_NLDM)/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz $(CHECK_NLDM)/asap7sc7p5t_OA_$(flavour)_$(1)_nldm_211120.lib.gz \
    $(CHECKS)/liberty/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib $(CHECK_NLDM)/asap7sc7p5t_SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz) \
    build/macros/fakeregfile_64x64_$(2).lib build/macros/fakeram_256x128_$(2).lib

# scan shift through every chain of each level
SCAN_NETLISTS_oic_tile ?= $(call check_netlist,oic_tile)
SCAN_NETLISTS_oic_top ?= $(call check_netlist,oic_top) $(call check_netlist,oic_tile)
scan_trace = $(or $(SCAN_TRACE_NETLISTS_$(1)),$(SCAN_NETLISTS_$(1)))
SCAN_EXTRA ?= 128

.PHONY: check-scan
check-scan: $(addprefix check-scan-,$(CHECK_LEVELS))

# The chains are traced from the netlist and the table is simulated even when the trace finds a
# fault, so that both the structure and the shifted bits are reported.
check-scan-%: $(CHECK_CELLS)/stamp $$(call check_own,$$(SCAN_NETLISTS_$$*) $$(call scan_trace,$$*))
	@$(call check_require,$(SCAN_NETLISTS_$*) $(call scan_trace,$*))
	rm -rf $(CHECKS)/scan/$* && mkdir -p $(CHECKS)/scan/$*
	@status=0; \
	$(PYTHON) tests/scan/trace_chains.py $(call scan_trace,$*) --top $* --cells $(CHECK_KIT_MODELS) \
	    $(if $(SCAN_NEW_FLOPS_$*),--new-flops '$(SCAN_NEW_FLOPS_$*)') --report $(CHECKS)/scan/$*/chains.json \
	    --include-dir $(CHECKS)/scan/$* > $(CHECKS)/scan/$*/trace.log 2>&1 || status=1; \
	cat $(CHECKS)/scan/$*/trace.log; \
	poppy sim tests/scan/scan_shift_tb.sv $(SCAN_NETLISTS_$*) $(CHECK_MACRO_MODELS) $(CHECK_CELLS)/*.v \
	    -I $(CHECKS)/scan/$* --top scan_shift_tb -nospecify --threads $(CHECK_THREADS) +extra=$(SCAN_EXTRA) \
	    > $(CHECKS)/scan/$*/shift.log 2>&1 || status=1; \
	grep -E "^chain|SCAN|ERROR|error" $(CHECKS)/scan/$*/shift.log; \
	grep -q "^SCAN PASS" $(CHECKS)/scan/$*/shift.log || status=1; \
	test $$status = 0 && echo "PASS scan shift of $*" || { echo "FAIL scan shift of $*"; exit 1; }

# four-state reset of the top, as RTL, synthesized netlist and layout netlist, with a write and a
# read after both resets, in each order of release. The RTL run takes the else branch of an if on
# an unknown condition, so the netlists are the strict runs.
XPROP_FILES_rtl = $(CHECK_RTL)
XPROP_DESIGN_rtl = design.json
XPROP_FILES_synth = build/$(CHECK_TOP)/synth/$(CHECK_TOP).v build/$(CHECK_BLOCK)/synth/$(CHECK_BLOCK).v
XPROP_FILES_layout = $(call check_netlist,$(CHECK_TOP)) $(call check_netlist,$(CHECK_BLOCK))
XPROP_ORDERS = core_first register_first

.PHONY: check-xprop
check-xprop: check-xprop-rtl check-xprop-synth check-xprop-layout

check-xprop-%: $(CHECK_CELLS)/stamp $$(call check_own,$$(XPROP_FILES_$$*))
	@$(call check_require,$(XPROP_DESIGN_$*) $(XPROP_FILES_$*))
	mkdir -p $(CHECKS)/xprop
	@status=0; \
	for order in $(XPROP_ORDERS); do \
	    log=$(CHECKS)/xprop/$*-$$order.log; \
	    result=0; \
	    poppy sim tests/xprop/reset_xprop_tb.sv $(XPROP_FILES_$*) $(CHECK_MACRO_MODELS) $(CHECK_CELLS)/*.v \
	        --top reset_xprop_tb -nospecify --threads $(CHECK_THREADS) +order=$$order > $$log 2>&1 || result=1; \
	    grep -E "^order|known|edges run|is [01xz] after|reg_rdata|OBS_ALIGN|handshake|XPROP|ERROR|error" $$log; \
	    grep -q "^XPROP PASS" $$log || result=1; \
	    test $$result = 0 && echo "PASS four-state reset, $*, $$order" || { echo "FAIL four-state reset, $*, $$order"; status=1; }; \
	done; \
	test $$status = 0 && echo "PASS four-state reset, $*" || { echo "FAIL four-state reset, $*"; exit 1; }

# Power-up of the RTL from a state that the bridge's flops can take (a write to OBS_ALIGN
# forwarded but not acknowledged), every other flop at zero. The register must still read its
# reset value after both resets.
.PHONY: check-power-up
check-power-up: $(CHECK_CELLS)/stamp
	@$(call check_require,design.json $(CHECK_RTL))
	mkdir -p $(CHECKS)/power_up
	@status=0; \
	poppy sim tests/xprop/power_up_tb.sv $(CHECK_RTL) $(CHECK_MACRO_MODELS) $(CHECK_CELLS)/*.v \
	    --top power_up_tb -nospecify --x-initial 0 --threads $(CHECK_THREADS) > $(CHECKS)/power_up/rtl.log 2>&1 || status=1; \
	grep -E "power-up state|unrequested|edges run|OBS_ALIGN|handshake|POWER-UP|ERROR|error" $(CHECKS)/power_up/rtl.log; \
	grep -q "^POWER-UP PASS" $(CHECKS)/power_up/rtl.log || status=1; \
	test $$status = 0 && echo "PASS power-up, rtl" || { echo "FAIL power-up, rtl"; exit 1; }

# flat timing of the top with every tile, at each corner and mode
FLAT_CORNERS = ss ff
FLAT_MODES = func shift
FLAT_TOP_NETLIST ?= $(call check_netlist,$(CHECK_TOP))
FLAT_BLOCK_NETLIST ?= $(call check_netlist,$(CHECK_BLOCK))
FLAT_TOP_SPEF ?= $(call check_spef,$(CHECK_TOP))
FLAT_BLOCK_SPEF ?= $(call check_spef,$(CHECK_BLOCK))
FLAT_SDC ?= constraints/$(CHECK_TOP).sdc
FLAT_LIBS_ss ?= $(call check_libs,SS,ss)
FLAT_LIBS_ff ?= $(call check_libs,FF,ff)
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_BLOCK_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_BLOCK_SPEF) $(FLAT_SDC)
flat_corner = $(word 1,$(subst -, ,$(1)))

# $(1) corner, then the variables of flat_design.tcl
flat_environment = FLAT_LIBS="$(FLAT_LIBS_$(1))" FLAT_TOP=$(CHECK_TOP) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
    FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_BLOCK=$(CHECK_BLOCK) FLAT_BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) \
    FLAT_BLOCK_SPEF=$(FLAT_BLOCK_SPEF) FLAT_SDC=$(FLAT_SDC)

.PHONY: check-flat-timing
check-flat-timing: $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),check-flat-timing-$(corner)-$(mode)))

check-flat-timing-%: $$(call check_own,$$(FLAT_INPUTS) $$(FLAT_LIBS_$$(call flat_corner,$$*)))
	@$(call check_require,$(FLAT_INPUTS))
	mkdir -p $(CHECKS)/flat
	@$(call flat_environment,$(call flat_corner,$*)) SIGNOFF_MODE=$(word 2,$(subst -, ,$*)) FLAT_CLOCKS=$(CHECK_CLOCKS) \
	FLAT_CORNER=$(call flat_corner,$*) FLAT_REPORT=$(CHECKS)/flat/$*.txt \
	    sta -exit -no_init -threads $(CHECK_THREADS) scripts/flat_timing.tcl > $(CHECKS)/flat/$*.log 2>&1; \
	    status=$$?; grep -E "^(flat timing|  (setup|hold|hop)|PASS|FAIL|Error)" $(CHECKS)/flat/$*.log; exit $$status

# static drop of each rail, summed over the tile and the top: 2% per rail (the specification's,
# Physical), against each level's own sign-off report
IR_LIMIT_PCT = 2.0
IR_REPORT_oic_tile ?= build/signoff/oic_tile/report.json
IR_REPORT_oic_top ?= build/signoff/oic_top/report.json

.PHONY: check-ir-budget
check-ir-budget:
	$(PYTHON) scripts/ir_budget.py --limit-pct $(IR_LIMIT_PCT) $(foreach level,$(CHECK_LEVELS),--level $(level)=$(IR_REPORT_$(level)))

# SLVT at most 35% of cells (the specification's, Physical), at each level and over the chip
VT_LIMIT_PCT = 35
VT_DEFS = $(foreach level,$(CHECK_LEVELS),$(call check_def,$(level)))

.PHONY: check-vt-share
check-vt-share:
	@$(call check_require,$(VT_DEFS))
	$(PYTHON) scripts/vt_share.py --limit-pct $(VT_LIMIT_PCT) $(foreach level,$(CHECK_LEVELS),--level $(level)=$(call check_def,$(level)))

# clock insertion and skew across the hierarchy (the plan, Budgets and risks): the tiles' clock
# pins within 20 ps, and the top's registers at the lane ports within 30 ps of the tile's mean.
# A leaf net of the tree carries a cluster of clock pins; more than CLOCK_LEAF_SINKS on one net
# means that no tree is built.
CLOCK_PIN_SPREAD_PS = 20
CLOCK_PORT_GAP_PS = 30
CLOCK_LEAF_SINKS ?= 64

.PHONY: check-clocks
check-clocks: $(addprefix check-clocks-,$(FLAT_CORNERS))

check-clocks-%: $$(call check_own,$$(FLAT_INPUTS) $$(FLAT_LIBS_$$*))
	@$(call check_require,$(FLAT_INPUTS))
	mkdir -p $(CHECKS)/clocks
	@$(call flat_environment,$*) SIGNOFF_MODE=func CLOCK_CORNER=$* CLOCK_REPORT=$(CHECKS)/clocks/$*.txt \
	CLOCK_PIN_SPREAD_PS=$(CLOCK_PIN_SPREAD_PS) CLOCK_PORT_GAP_PS=$(CLOCK_PORT_GAP_PS) CLOCK_LEAF_SINKS=$(CLOCK_LEAF_SINKS) \
	    sta -exit -no_init -threads $(CHECK_THREADS) scripts/clock_report.tcl > $(CHECKS)/clocks/$*.log 2>&1; \
	    status=$$?; grep -E "^(level|clock pin|registers|largest|PASS|FAIL|Error)" $(CHECKS)/clocks/$*.log; exit $$status

# the checks' own tests on small inputs that must fail
.PHONY: test-checks
test-checks:
	$(PYTHON) -m pytest -q tests/test_checks.py

# one line per instance of a saved stage database, for the cell classes; the stem is
# LEVEL/VARIANT/STAGE, and a dump is made again when its database or the script is newer
CELL_CLASS_THREADS ?= 2
cell_class_db = build/$(firstword $(subst /, ,$(1)))/flow/results/asap7/$(1).odb

$(CHECKS)/cell_classes/%.tsv: check-placed-inputs scripts/cell_classes.tcl
	@$(call check_require,$(call cell_class_db,$*))
	mkdir -p $(@D)
	test -f $@ -a $@ -nt $(call cell_class_db,$*) -a $@ -nt scripts/cell_classes.tcl || { \
	CLASSES_DB=$(call cell_class_db,$*) CLASSES_DUMP=$@ laypnr -exit -no_init -threads $(CELL_CLASS_THREADS) \
	    scripts/cell_classes.tcl > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }; }

# The global-route hold margin is the largest loss of hold slack on paths from registers and
# macros from each level's last hold repair, the global route estimate, to the ECO stage's timing
# of the final layout (make correlation), since the ECO stage pads what global route leaves. The
# ECO stage's margin must cover each internal class's loss from the ECO stage to sign-off plus its
# loss from the level alone to flat timing. The input paths are held to their own floor instead.
HOLD_CHECKS = $(CHECKS)/hold
HOLD_WINDOW ?= 20
HOLD_SIGNOFF ?= build/signoff
CORRELATION ?= build/correlation

# release 2.1's hold slack of the input paths at sign-off (the inputs class of the hold classes,
# without the scan links from scan_in), which the integration notes give the chip as its
# allowance for early arrival
HOLD_INPUT_FLOOR_oic_tile_ss = 20.75
HOLD_INPUT_FLOOR_oic_tile_ff = 5.01
HOLD_INPUT_FLOOR_oic_top_ss = 21.53
HOLD_INPUT_FLOOR_oic_top_ff = 8.57

hold_level = $(word 1,$(subst -, ,$*))
hold_corner = $(word 2,$(subst -, ,$*))
hold_margin = $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/$(1)/config.mk)
eco_hold_margin = $(shell sed -n 's/^export ECO_HOLD_SLACK_MARGIN = //p' flow/$(1)/config.mk)
hold_upper = $(if $(filter ff,$(1)),FF,SS)
hold_views = $(if $(filter $(CHECK_TOP),$(2)),build/$(CHECK_BLOCK)/views/$(CHECK_BLOCK)_$(1).lib)
# the flow times with the kit's own sequential Liberty, sign-off and flat timing with the run-time copies
hold_flow_libs = $(subst $(CHECKS)/liberty/,$(CHECK_NLDM)/,$(call check_libs,$(call hold_upper,$(1)),$(1))) $(call hold_views,$(1),$(2))
hold_signoff_libs = $(call check_libs,$(call hold_upper,$(1)),$(1)) $(call hold_views,$(1),$(2))
hold_part = $(if $(filter $(CHECK_TOP),$(1)),top,block)
hold_eco = $(CORRELATION)/$(hold_level)/func/$(call hold_upper,$(hold_corner)).tsv

.PHONY: check-hold-margin
check-hold-margin: $(foreach level,$(CHECK_LEVELS),$(foreach corner,$(FLAT_CORNERS),check-hold-margin-$(level)-$(corner)))

# The table is a file of its own, so it is made again whenever a layout's netlist or parasitics
# are newer than it; a missing one fails below.
$(HOLD_CHECKS)/flat-%.tsv: $$(call check_own,$$(FLAT_INPUTS) $$(FLAT_LIBS_$$*)) $$(wildcard $$(FLAT_INPUTS))
	@$(call check_require,$(FLAT_INPUTS))
	mkdir -p $(HOLD_CHECKS)
	$(call flat_environment,$*) SIGNOFF_MODE=func HOLD_VIEW=flat HOLD_CORNER=$* HOLD_ENDPOINTS=$@ \
	    sta -exit -no_init -threads $(CHECK_THREADS) scripts/hold_differences.tcl > $(HOLD_CHECKS)/flat-$*.log 2>&1 \
	    || { tail -3 $(HOLD_CHECKS)/flat-$*.log; exit 1; }

check-hold-margin-%: $$(HOLD_CHECKS)/flat-$$(hold_corner).tsv $$(call check_libs,$$(call hold_upper,$$(hold_corner)),$$(hold_corner))
	@$(call check_require,$(call check_results,$(hold_level))/5_1_grt.odb $(call check_def,$(hold_level)) \
	    $(call check_spef,$(hold_level)) $(HOLD_SIGNOFF)/$(hold_level)/parasitics/$(call hold_upper,$(hold_corner)).spef \
	    $(hold_eco))
	HOLD_VIEW=estimate HOLD_CORNER=$(if $(filter ff,$(hold_corner)),fast,slow) HOLD_SCENES="slow fast" \
	    HOLD_LIBS_slow="$(call hold_flow_libs,ss,$(hold_level))" HOLD_LIBS_fast="$(call hold_flow_libs,ff,$(hold_level))" \
	    HOLD_DB=$(call check_results,$(hold_level))/5_1_grt.odb HOLD_SDC=$(call check_results,$(hold_level))/5_1_grt.sdc \
	    HOLD_RC=$(CHECK_PLATFORM)/setRC.tcl HOLD_ENDPOINTS=$(HOLD_CHECKS)/$*-repair.tsv \
	    laypnr -exit -no_init -threads $(CHECK_THREADS) scripts/hold_differences.tcl > $(HOLD_CHECKS)/$*-repair.log 2>&1 \
	    || { tail -3 $(HOLD_CHECKS)/$*-repair.log; exit 1; }
	for parasitics in signoff alone; do \
	    spef=$(call check_spef,$(hold_level)); \
	    test $$parasitics = alone || spef=$(HOLD_SIGNOFF)/$(hold_level)/parasitics/$(call hold_upper,$(hold_corner)).spef; \
	    HOLD_VIEW=routed HOLD_CORNER=$(hold_corner) SIGNOFF_MODE=func HOLD_LIBS="$(call hold_signoff_libs,$(hold_corner),$(hold_level))" \
	    HOLD_DEF=$(call check_def,$(hold_level)) HOLD_LEFS="$(CHECK_LEFS) $(CHECK_LEFS_$(hold_level))" HOLD_SPEF=$$spef \
	    HOLD_SDC=constraints/$(hold_level).sdc HOLD_ENDPOINTS=$(HOLD_CHECKS)/$*-$$parasitics.tsv \
	    openroad -exit -no_init -threads $(CHECK_THREADS) scripts/hold_differences.tcl > $(HOLD_CHECKS)/$*-$$parasitics.log 2>&1 \
	    || { tail -3 $(HOLD_CHECKS)/$*-$$parasitics.log; exit 1; }; done
	$(PYTHON) scripts/hold_differences.py --level $(hold_level) --corner $(hold_corner) \
	    --margin $(call hold_margin,$(hold_level)) --window $(HOLD_WINDOW) \
	    --repair $(HOLD_CHECKS)/$*-repair.tsv --eco $(hold_eco) --alone $(HOLD_CHECKS)/$*-alone.tsv \
	    --flat $(HOLD_CHECKS)/flat-$(hold_corner).tsv --part $(call hold_part,$(hold_level)) --changes $(HOLD_CHECKS) \
	    > $(HOLD_CHECKS)/$*.txt; status=$$?; cat $(HOLD_CHECKS)/$*.txt; test $$status = 0
	$(PYTHON) scripts/eco_hold_loss.py --level $(hold_level) --corner $(hold_corner) \
	    --margin $(call eco_hold_margin,$(hold_level)) $(if $(filter $(CHECK_TOP),$(hold_level)),--tile-copies) \
	    --eco $(hold_eco) --signoff $(HOLD_CHECKS)/$*-signoff.tsv --alone $(HOLD_CHECKS)/$*-alone.tsv \
	    --flat $(HOLD_CHECKS)/flat-$(hold_corner).tsv --part $(call hold_part,$(hold_level)) \
	    --inputs-floor "$(HOLD_INPUT_FLOOR_$(hold_level)_$(hold_corner))" > $(HOLD_CHECKS)/$*-eco.txt; \
	    status=$$?; cat $(HOLD_CHECKS)/$*-eco.txt; exit $$status

# spare cells of each level: clusters and roles, tie nets, open outputs, scan links, the largest
# distance from a standard cell to the nearest spare of each function, and the smallest distance
# between clusters
SPARE_DISTANCE_oic_tile = 15
SPARE_DISTANCE_oic_top = 25

# no two clusters closer than half the pattern's pitch, centre to centre: the tile's grid is
# 12.65 by 11.16 um, the top's lattice 22 um
SPARE_SEPARATION_oic_tile = 5.58
SPARE_SEPARATION_oic_top = 11

.PHONY: check-spares test-check-spares
check-spares: test-check-spares $(addprefix check-spares-,$(CHECK_LEVELS))

check-spares-%:
	@$(call check_require,$(call check_def,$*) $(CHECK_LEFS) $(CHECK_LEFS_$*))
	mkdir -p $(CHECKS)/spares
	@$(PYTHON) scripts/check_spares.py --level $* --def $(call check_def,$*) $(addprefix --lef ,$(CHECK_LEFS) $(CHECK_LEFS_$*)) \
	    --max-distance $(SPARE_DISTANCE_$*) --min-separation $(SPARE_SEPARATION_$*) --table $(CHECKS)/spares/$*.rst > $(CHECKS)/spares/$*.log; \
	    status=$$?; grep -v "^spares: $*: spare_" $(CHECKS)/spares/$*.log; exit $$status

test-check-spares:
	$(PYTHON) -m pytest -q tests/test_check_spares.py

# the programs that sign-off needs from this include
SIGNOFF_PROGRAMS += poppy
