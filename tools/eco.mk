# synthesis of a functional ECO's patched copy, by gatesyn
#
# The patched top is synthesized as the frozen top is, and is the netlist that the ECO's layout is
# proved against. The ECO's own cells come from a second run on the changed unit and its glue,
# whose ports are the frozen nets that the cells join.

ECO_SOURCES = $(if $(wildcard $(ECO_DESIGN)),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN)))

KEY_eco_synth := $(call key,constraints/oic_top.sdc tools/synth.tcl scripts/cell_stats.py,\
    $(KEY_eco_copy) $(KEY_macros_views),$(SYNTH_SETTINGS) oic_tile)
$(call stage_results,eco,synth,$(ECO_SYNTH)/oic_top.v)

$(call stamp,eco,synth): | $(call stamp,eco,copy) $(call stamp,macros,views)
	$(call stage_start,eco,synth,synth)
	rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH)
	cp constraints/oic_top.sdc $(ECO_SYNTH)/oic_top.sdc
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) gatesyn tools/synth.tcl oic_top $(ECO_SYNTH) constraints/oic_top.sdc \
	    $(MACRO_VIEW_DIR) oic_tile $(ECO_SOURCES) > $(ECO_SYNTH)/synth.log 2>&1 \
	    || { tail -40 $(ECO_SYNTH)/synth.log; exit 1; }
	$(PYTHON) scripts/cell_stats.py $(ECO_SYNTH)/oic_top.v --top oic_top $(CELL_STATS_LIBS) --block oic_tile \
	    --json $(ECO_SYNTH)/cell_stats.json > $(ECO_SYNTH)/cell_stats.txt
	cat $(ECO_SYNTH)/cell_stats.txt
	grep -h "worst setup slack" $(ECO_SYNTH)/synth.log
	$(stage_done)

# the ECO's cells: the changed unit with its glue to the frozen nets
KEY_eco_cells := $(call key,$(ECO_GLUE) $(ECO_GLUE_SDC) tools/synth.tcl $(ECO_NETLIST_SCRIPT),\
    $(KEY_eco_copy) $(KEY_eco_synth) $(KEY_macros_views),$(SYNTH_SETTINGS) $(ECO_GLUE_TOP))
$(call stage_results,eco,cells,$(ECO_CELLS)/$(ECO_GLUE_TOP).v $(ECO_CELLS)/cells.tcl)

$(call stamp,eco,cells): | $(call stamp,eco,copy) $(call stamp,eco,synth) $(call stamp,macros,views)
	$(call stage_start,eco,cells,cells)
	rm -rf $(ECO_CELLS) && mkdir -p $(ECO_CELLS)
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) gatesyn tools/synth.tcl $(ECO_GLUE_TOP) $(ECO_CELLS) $(ECO_GLUE_SDC) \
	    $(MACRO_VIEW_DIR) - $(filter %_pkg.sv,$(ECO_SOURCES)) $(ECO_UNIT_SOURCES) $(ECO_GLUE) > $(ECO_CELLS)/synth.log 2>&1 \
	    || { tail -40 $(ECO_CELLS)/synth.log; exit 1; }
	grep -h "worst setup slack" $(ECO_CELLS)/synth.log
	$(PYTHON) $(ECO_NETLIST_SCRIPT) $(ECO_CELLS)/$(ECO_GLUE_TOP).v --top $(ECO_GLUE_TOP) \
	    --names $(ECO_SYNTH)/oic_top.v --out $(ECO_CELLS)/cells.tcl
	$(stage_done)

.PHONY: eco-synth eco-cells
eco-synth: $(call stamp,eco,synth)
eco-cells: $(call stamp,eco,cells)
