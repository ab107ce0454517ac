# synthesis of a rehearsal's patched copy by gatesyn, as its level is synthesized from the
# checkout; sign-off proves the rehearsal's routed netlist against this netlist

# The copy's design description is written while make runs, so its sources are read by the shell.
rehearsal_sources = $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'

# $(1) rehearsal, $(2) level
define rehearsal_synthesis
KEY_eco/$(1)_synth := $$(call key,constraints/$(2).sdc tools/synth.tcl scripts/cell_stats.py,\
    $$(KEY_eco/$(1)_copy) $$(KEY_macros_views),$$(SYNTH_SETTINGS) $$(SYNTH_BLACK_BOXES_$(2)))
$$(call stage_results,eco/$(1),synth,build/eco/$(1)/synth/$(2).v build/eco/$(1)/synth/$(2).sdc)

$$(call stamp,eco/$(1),synth): | $$(call stamp,eco/$(1),copy) $$(call stamp,macros,views)
	$$(call stage_start,eco/$(1),synth,synth)
	rm -rf build/eco/$(1)/synth && mkdir -p build/eco/$(1)/synth
	cp constraints/$(2).sdc build/eco/$(1)/synth/$(2).sdc
	SYNTH_THREADS=$$(SYNTH_THREADS) SYNTH_EFFORT=$$(SYNTH_EFFORT) gatesyn tools/synth.tcl $(2) build/eco/$(1)/synth \
	    constraints/$(2).sdc $$(MACRO_VIEW_DIR) $$(SYNTH_BLACK_BOXES_$(2)) $$$$($$(rehearsal_sources) build/eco/$(1)/design.json) \
	    > build/eco/$(1)/synth/synth.log 2>&1 || { tail -40 build/eco/$(1)/synth/synth.log; exit 1; }
	$$(PYTHON) scripts/cell_stats.py build/eco/$(1)/synth/$(2).v --top $(2) $$(CELL_STATS_LIBS) $$(CELL_STATS_BLOCKS_$(2)) \
	    --json build/eco/$(1)/synth/cell_stats.json > build/eco/$(1)/synth/cell_stats.txt
	grep -h "worst setup slack" build/eco/$(1)/synth/synth.log
	$$(stage_done)
endef
$(foreach rehearsal,$(REHEARSALS),$(eval $(call rehearsal_synthesis,$(rehearsal),$(call rehearsal_level,$(rehearsal)))))
