# synthesis of the speed-grade study's copy, by gatesyn, with the script and settings of
# synthesis.mk and the study's own constraints

# $(1) level
define study_synth_rules
KEY_study_synth_$(1) := $$(call key,tools/synth.tcl scripts/cell_stats.py,$$(KEY_study_copy) $$(KEY_macros_views),\
    $$(SYNTH_SETTINGS) $$(SYNTH_BLACK_BOXES_$(1)) $$(STUDY_CORES))

$$(call study_stamp,synth_$(1)): | $$(call study_stamp,copy) $$(call stamp,macros,views)
	rm -rf $$(study_dir)/$(1)/synth && mkdir -p $$(study_dir)/$(1)/synth
	cp $$(study_dir)/constraints/$(1).sdc $$(study_dir)/$(1)/synth/$(1).sdc
	SYNTH_THREADS=$$(STUDY_CORES) SYNTH_EFFORT=$$(SYNTH_EFFORT) gatesyn tools/synth.tcl $(1) $$(study_dir)/$(1)/synth \
	    $$(study_dir)/constraints/$(1).sdc $$(MACRO_VIEW_DIR) $$(SYNTH_BLACK_BOXES_$(1)) $$(call study_sources,$(1)) \
	    > $$(study_dir)/$(1)/synth/synth.log 2>&1 || { tail -40 $$(study_dir)/$(1)/synth/synth.log; exit 1; }
	$$(PYTHON) scripts/cell_stats.py $$(study_dir)/$(1)/synth/$(1).v --top $(1) $$(CELL_STATS_LIBS) $$(CELL_STATS_BLOCKS_$(1)) \
	    --json $$(study_dir)/$(1)/synth/cell_stats.json > $$(study_dir)/$(1)/synth/cell_stats.txt
	cat $$(study_dir)/$(1)/synth/cell_stats.txt
	grep -h "worst setup slack" $$(study_dir)/$(1)/synth/synth.log
	touch $$@
endef
$(foreach level,$(LEVELS),$(eval $(call study_synth_rules,$(level))))
