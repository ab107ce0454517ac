# equivalence of the synthesized and placed netlists with the RTL, by eqcheck
#
# eqcheck refuses paths through a link and inputs in its working folder, so each check runs in
# the real build folder with its inputs copied one folder below. Scan is compared in functional
# mode: scan_en held at 0 and the scan outputs taken off both sides. Where the reference holds x
# (a read past the end of a register array), any value of the netlist may stand for it.

EQ_BUILD = $(realpath build)
EQ_WALL_S ?= 3600
EQ_PLACED_oic_tile ?= build/oic_tile/flow/results/asap7/oic_tile/base/3_place.def
EQ_PLACED_oic_top ?= build/oic_top/flow/results/asap7/oic_top/base/3_place.def
EQ_CLOCKS_oic_tile = clk_core
EQ_CLOCKS_oic_top = clk_core, clk_reg
EQ_BLACK_BOXES_oic_tile =
EQ_BLACK_BOXES_oic_top = --blackbox oic_tile

# The placed netlist is layout's result and is not remade here. A placed DEF is read back into
# a netlist without its taps and fill.
ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
EQ_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(foreach tag,L SL R,$(ASAP7_LEF)/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(ASAP7_LEF)/$(macro).lef)
EQ_LEFS_oic_top = $(abspath build/oic_tile/views/oic_tile.lef)

# cells of every flavour that synthesis or layout may use, and the SRAMs' views
EQ_LIBS = $(foreach flavour,LVT SLVT RVT,$(foreach family,SEQ_$(flavour)_SS_nldm_220123.lib INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
    SIMPLE_$(flavour)_SS_nldm_211120.lib.gz AO_$(flavour)_SS_nldm_211120.lib.gz OA_$(flavour)_SS_nldm_211120.lib.gz,\
    $(ASAP7_LIB)/asap7sc7p5t_$(family))) $(EQ_BUILD)/macros/fakeregfile_64x64_ss.lib $(EQ_BUILD)/macros/fakeram_256x128_ss.lib

.PHONY: eq $(foreach level,$(SYNTH_LEVELS),eq-$(level) eq-$(level)-placed eq-$(level)-final eq-$(level)-layout)

eq: $(foreach level,$(SYNTH_LEVELS),eq-$(level))

# $(1) level, $(2) target, $(3) work folder, $(4) netlist
define eq_check
$(2): | $$(call stamp,$(1),synth)
	test -f $(4)
	rm -rf $$(EQ_BUILD)/$(1)/$(3) && mkdir -p $$(EQ_BUILD)/$(1)/$(3)/in
	gatesyn ref --top $$(call eq_top,$(1)) $$(addprefix --lib ,$$(EQ_LIBS)) $$(EQ_BLACK_BOXES_$(1)) --remove-port scan_out \
	    --findings $$(EQ_BUILD)/$(1)/$(3)/in/ref.findings -o $$(EQ_BUILD)/$(1)/$(3)/in/ref.v $$(SYNTH_SOURCES_$(1))
	$$(if $$(filter %.def,$(4)),NETLIST_LEFS="$$(EQ_LEFS) $$(EQ_LEFS_$(1))" NETLIST_DEF=$(4) \
	    NETLIST_FILE=$$(EQ_BUILD)/$(1)/$(3)/placed.v openroad -exit -no_init scripts/placed_netlist.tcl \
	    > $$(EQ_BUILD)/$(1)/$(3)/placed.log 2>&1)
	$$(PYTHON) scripts/drop_ports.py $$(if $$(filter %.def,$(4)),$$(EQ_BUILD)/$(1)/$(3)/placed.v,$(4)) \
	    $$(EQ_BUILD)/$(1)/$(3)/in/net.v --top $$(call eq_top,$(1)) --port scan_out
	cp -r $$(or $$(EQ_STAGES_$(1)),build/$(1)/synth/stages) $$(EQ_BUILD)/$(1)/$(3)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$$(call eq_top,$(1))'" \
	    "verilog_design2_top: '$$(call eq_top,$(1))'" \
	    "liberty_files: [$$(subst $$(space),$$(comma) ,$$(strip $$(EQ_LIBS)))]" \
	    "mode: replace" \
	    "golden_x: $$$$(if grep -q '^x ' $$(EQ_BUILD)/$(1)/$(3)/in/ref.findings; then echo dont_care; else echo free; fi)" \
	    "coarse_cells: true" \
	    "clock: [$$(EQ_CLOCKS_$(1))]" \
	    $$(if $$(findstring $$(comma),$$(EQ_CLOCKS_$(1))),"control_rule: off") \
	    "constants: {scan_en: 0}" \
	    $$(if $$(EQ_RESET_$(1)),"reset: {$$(EQ_RESET_$(1))}" "reset_cycles: $$(EQ_RESET_CYCLES)") \
	    "hints: ['in/stages']" \
	    "threads: $$(SYNTH_THREADS)" \
	    "budget_wall_s: $$(EQ_WALL_S)" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" \
	    > $$(EQ_BUILD)/$(1)/$(3)/job.yaml
	cd $$(EQ_BUILD)/$(1)/$(3) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	    status=$$$$?; tail -5 eqcheck.out; echo "eqcheck $(3): exit $$$$status"; exit $$$$status
endef

# the lines of a log of several proofs that give their verdicts
EQ_SUMMARY = grep -E '^eqcheck|Verdict'

comma = ,
space = $(subst ,, )

# a level's reset for a proof from the reset state, held for the specification's shortest reset
EQ_RESET_CYCLES = 8

# a level's top module, where the level is not named after it
eq_top = $(or $(EQ_TOP_$(1)),$(1))
$(foreach level,$(SYNTH_LEVELS),$(eval $(call eq_check,$(level),eq-$(level),eq_synth,build/$(level)/synth/$(level).v)))
$(foreach level,$(SYNTH_LEVELS),$(eval $(call eq_check,$(level),eq-$(level)-placed,eq_placed,$(EQ_PLACED_$(level)))))

# the routed netlists that sign-off reads, against the RTL
EQ_FINAL_oic_tile ?= build/oic_tile/flow/results/asap7/oic_tile/eco/6_final.v
EQ_FINAL_oic_top ?= build/oic_top/flow/results/asap7/oic_top/eco/6_final.v
$(foreach level,$(SYNTH_LEVELS),$(eval $(call eq_check,$(level),eq-$(level)-final,eq_final,$(EQ_FINAL_$(level)))))

# layout against the netlist that it started from: quick, and with the RTL check it closes the
# chain even while the RTL has moved on from the netlist in layout
EQ_LAYOUT_START_oic_tile ?= build/oic_tile/flow/results/asap7/oic_tile/base/1_2_yosys.v
EQ_LAYOUT_START_oic_top ?= build/oic_top/flow/results/asap7/oic_top/base/1_2_yosys.v

define eq_layout
eq-$(1)-layout:
	test -f $$(EQ_LAYOUT_START_$(1)) && test -f $$(EQ_PLACED_$(1))
	rm -rf $$(EQ_BUILD)/$(1)/eq_layout && mkdir -p $$(EQ_BUILD)/$(1)/eq_layout/in
	$$(if $$(filter %.def,$$(EQ_PLACED_$(1))),NETLIST_LEFS="$$(EQ_LEFS) $$(EQ_LEFS_$(1))" NETLIST_DEF=$$(EQ_PLACED_$(1)) \
	    NETLIST_FILE=$$(EQ_BUILD)/$(1)/eq_layout/placed.v openroad -exit -no_init scripts/placed_netlist.tcl \
	    > $$(EQ_BUILD)/$(1)/eq_layout/placed.log 2>&1)
	$$(PYTHON) scripts/drop_ports.py $$(EQ_LAYOUT_START_$(1)) $$(EQ_BUILD)/$(1)/eq_layout/in/start.v --top $(1) --port scan_out
	$$(PYTHON) scripts/drop_ports.py $$(if $$(filter %.def,$$(EQ_PLACED_$(1))),$$(EQ_BUILD)/$(1)/eq_layout/placed.v,$$(EQ_PLACED_$(1))) \
	    $$(EQ_BUILD)/$(1)/eq_layout/in/net.v --top $(1) --port scan_out
	printf '%s\n' \
	    "input_paths: ['in/start.v', 'in/net.v']" \
	    "verilog_design1_top: '$(1)'" \
	    "verilog_design2_top: '$(1)'" \
	    "liberty_files: [$$(subst $$(space),$$(comma) ,$$(strip $$(EQ_LIBS) $$(EQ_LAYOUT_LIBS_$(1))))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "clock: [$$(EQ_CLOCKS_$(1))]" \
	    $$(if $$(findstring $$(comma),$$(EQ_CLOCKS_$(1))),"control_rule: off") \
	    "constants: {scan_en: 0}" \
	    "threads: $$(SYNTH_THREADS)" \
	    "budget_wall_s: $$(EQ_WALL_S)" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" \
	    > $$(EQ_BUILD)/$(1)/eq_layout/job.yaml
	cd $$(EQ_BUILD)/$(1)/eq_layout && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	    status=$$$$?; tail -5 eqcheck.out; echo "eqcheck eq_layout: exit $$$$status"; exit $$$$status
endef
EQ_LAYOUT_LIBS_oic_top = $(EQ_BUILD)/oic_tile/views/oic_tile_ss.lib
$(foreach level,$(SYNTH_LEVELS),$(eval $(call eq_layout,$(level))))


# One netlist against another, both read with the kit's cells and the macros' views as boxes:
# $(1) target, $(2) work folder under the build folder, $(3) top, $(4) golden, $(5) candidate,
# $(6) libraries. The summary line gives the verdict's reason, which the tests of bad inputs read.
define eq_netlists
.PHONY: $(1)
$(1):
	test -f $(4) && test -f $(5)
	test -n "$$(EQ_BUILD)" && test -n "$$(strip $(2))"
	rm -rf $$(EQ_BUILD)/$$(strip $(2)) && mkdir -p $$(EQ_BUILD)/$$(strip $(2))/in
	$$(PYTHON) scripts/drop_ports.py $(4) $$(EQ_BUILD)/$$(strip $(2))/in/golden.v --top $(3) --port scan_out
	$$(PYTHON) scripts/drop_ports.py $(5) $$(EQ_BUILD)/$$(strip $(2))/in/net.v --top $(3) --port scan_out
	printf '%s\n' \
	    "input_paths: ['in/golden.v', 'in/net.v']" \
	    "verilog_design1_top: '$(3)'" \
	    "verilog_design2_top: '$(3)'" \
	    "liberty_files: [$$(subst $$(space),$$(comma) ,$$(strip $(6)))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "clock: [$$(EQ_CLOCKS_$(3))]" \
	    $$(if $$(findstring $$(comma),$$(EQ_CLOCKS_$(3))),"control_rule: off") \
	    "constants: {scan_en: 0}" \
	    "threads: $$(SYNTH_THREADS)" \
	    "budget_wall_s: $$(EQ_WALL_S)" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" \
	    > $$(EQ_BUILD)/$$(strip $(2))/job.yaml
	cd $$(EQ_BUILD)/$$(strip $(2)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	    status=$$$$?; tail -3 eqcheck.out; echo "eqcheck $$(strip $(2)): exit $$$$status"; exit $$$$status
endef

# the programs that sign-off needs from this include
SIGNOFF_PROGRAMS += eqcheck
