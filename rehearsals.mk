# Metal-only rehearsals, one a level, on copies of the routed levels. Each patch is applied to a
# copy of the sources under build/eco/NAME/src, so the checkout and the release stay as they are.
REHEARSALS := limit_saturation tile_first_block
rehearsal_level_limit_saturation := oic_top
rehearsal_level_tile_first_block := oic_tile

# Sign-off reads the patched copy's synthesis, or, where the equivalence check could not decide
# against it, the release's synthesized netlist with the change made again on it (netlist).
rehearsal_synth_limit_saturation := netlist
rehearsal_synth_tile_first_block := synth

rehearsal_design_oic_top := design.json
rehearsal_design_oic_tile := designs/oic_tile.json
rehearsal_copy_files := rtl tb model designs design.json

# $(1) rehearsal: its level, folders and flow variant
rehearsal_level = $(rehearsal_level_$(1))
rehearsal_folder = build/eco/$(1)
rehearsal_results = build/$(call rehearsal_level,$(1))/flow/results/asap7/$(call rehearsal_level,$(1))/$(1)
rehearsal_logs = build/$(call rehearsal_level,$(1))/flow/logs/asap7/$(call rehearsal_level,$(1))/$(1)
rehearsal_reports = build/$(call rehearsal_level,$(1))/flow/reports/asap7/$(call rehearsal_level,$(1))/$(1)
rehearsal_anchors = $(if $(wildcard eco/$(1)/anchors.spec),$(CURDIR)/$(call rehearsal_folder,$(1))/anchors.txt)
rehearsal_signoff = $(call rehearsal_level,$(1))-$(1)
rehearsal_anchor_libs = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*)

# scan shift through the rehearsal's netlist; the top's chains also run through the released tile
rehearsal_scan_netlists_oic_tile = $(call rehearsal_results,$(1))/6_final.v
rehearsal_scan_netlists_oic_top = $(call rehearsal_results,$(1))/6_final.v $(call final,oic_tile)/6_final.v

# $(1) rehearsal, $(2) level
define rehearsal_rules
KEY_eco/$(1)_copy := $$(call key,$$(wildcard eco/$(1)/$(1).patch) scripts/rehearsal_design.py \
    $$(shell find $$(rehearsal_copy_files) -type f -not -path "*__pycache__*" | sort),,$$(rehearsal_copy_files))
$$(call stage_results,eco/$(1),copy,$$(call rehearsal_folder,$(1))/design.json)

$$(call stamp,eco/$(1),copy):
	$$(call stage_start,eco/$(1),copy,copy)
	rm -rf $$(call rehearsal_folder,$(1))/src && mkdir -p $$(call rehearsal_folder,$(1))/src
	cp -r $$(rehearsal_copy_files) $$(call rehearsal_folder,$(1))/src/
	patch -p1 --quiet --no-backup-if-mismatch -d $$(call rehearsal_folder,$(1))/src < eco/$(1)/$(1).patch
	$$(PYTHON) scripts/rehearsal_design.py $$(call rehearsal_folder,$(1))/src $$(rehearsal_design_$(2)) \
	    --out $$(call rehearsal_folder,$(1))/design.json
	$$(stage_done)

# nets of the routed release that the rewire file names by key, where the change has an anchor list
KEY_eco/$(1)_anchors := $$(call key,$$(wildcard eco/$(1)/anchors.spec scripts/find_anchors.py),$$(KEY_$(2)_7_eco))
$$(call stage_results,eco/$(1),anchors,$$(call rehearsal_anchors,$(1)))

$$(call stamp,eco/$(1),anchors): | $$(call stamp,$(2),7_eco)
	$$(call stage_start,eco/$(1),anchors,anchors)
	mkdir -p $$(call rehearsal_folder,$(1))
	$$(if $$(call rehearsal_anchors,$(1)),$$(PYTHON) scripts/find_anchors.py $$(call final,$(2))/6_final.v eco/$(1)/anchors.spec \
	    --liberty $$(rehearsal_anchor_libs) --out $$(call rehearsal_anchors,$(1)))
	$$(stage_done)

# The rewire on a copy of the routed release, then the flow's last steps on the variant. The GDS
# is written in a call of its own, because under make -j the flow's steps would run side by side
# and the GDS step would not find the DEF. The changed layers are read from the routed wiring of
# the two final DEFs.
KEY_eco/$(1)_layout := $$(call key,flow/scripts/spare_eco.tcl $$(wildcard eco/$(1)/rewire.tcl) scripts/changed_layers.py,\
    $$(KEY_$(2)_7_eco) $$(KEY_eco/$(1)_anchors))
$$(call stage_results,eco/$(1),layout,$$(addprefix $$(call rehearsal_results,$(1))/6_final.,odb def v spef gds))

$$(call stamp,eco/$(1),layout): | $$(call stamp,$(2),7_eco) $$(call stamp,eco/$(1),anchors)
	$$(call stage_start,eco/$(1),layout,layout)
	rm -rf $$(call rehearsal_results,$(1)) $$(call rehearsal_logs,$(1)) $$(call rehearsal_reports,$(1))
	mkdir -p $$(call rehearsal_results,$(1))
	cp $$(call final,$(2))/6_final.odb $$(call rehearsal_results,$(1))/start.odb
	cp $$(call final,$(2))/6_final.sdc $$(call rehearsal_results,$(1))/start.sdc
	$$(call flow,$(2)) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/spare_eco.tcl RUN_LOG_NAME_STEM=spare_eco \
	    SPARE_ECO_REWIRE=$(CURDIR)/eco/$(1)/rewire.tcl SPARE_ECO_ANCHORS=$$(call rehearsal_anchors,$(1)) > /dev/null \
	    || { grep -h '^spare_eco\|^Error' $$(call rehearsal_logs,$(1))/spare_eco.log; exit 1; }
	grep -h '^spare_eco' $$(call rehearsal_logs,$(1))/spare_eco.log
	$$(call flow,$(2)) FLOW_VARIANT=$(1) do-6_final.sdc do-6_report > $$(call rehearsal_folder,$(1))/final.log 2>&1 \
	    || { tail -20 $$(call rehearsal_folder,$(1))/final.log; exit 1; }
	$$(call flow,$(2)) FLOW_VARIANT=$(1) do-gds >> $$(call rehearsal_folder,$(1))/final.log 2>&1 \
	    || { tail -20 $$(call rehearsal_folder,$(1))/final.log; exit 1; }
	$$(PYTHON) scripts/changed_layers.py $$(call final,$(2))/6_final.def $$(call rehearsal_results,$(1))/6_final.def \
	    --lef $$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --touched $$(call rehearsal_reports,$(1))/spare_eco_nets.txt \
	    --nets $$(call rehearsal_folder,$(1))/changed_nets.txt | tee $$(call rehearsal_folder,$(1))/changed_layers.txt
	$$(stage_done)

# The change made again on the release's synthesized netlist, from the layout's change by origin.
# The anchors are found again in that netlist, whose net names differ from the layout's.
KEY_eco/$(1)_netlist := $$(call key,scripts/rehearsal_netlist.py $$(wildcard eco/$(1)/anchors.spec scripts/find_anchors.py),\
    $$(KEY_$(2)_synth) $$(KEY_eco/$(1)_layout))
$$(call stage_results,eco/$(1),netlist,$$(call rehearsal_folder,$(1))/netlist/$(2).v)

$$(call stamp,eco/$(1),netlist): | $$(call stamp,$(2),synth) $$(call stamp,eco/$(1),layout)
	$$(call stage_start,eco/$(1),netlist,netlist)
	rm -rf $$(call rehearsal_folder,$(1))/netlist && mkdir -p $$(call rehearsal_folder,$(1))/netlist
	$$(if $$(call rehearsal_anchors,$(1)),$$(PYTHON) scripts/find_anchors.py build/$(2)/synth/$(2).v eco/$(1)/anchors.spec \
	    --liberty $$(rehearsal_anchor_libs) --out $$(call rehearsal_folder,$(1))/netlist/anchors.txt)
	$$(PYTHON) scripts/rehearsal_netlist.py build/$(2)/synth/$(2).v $$(call rehearsal_reports,$(1))/spare_eco_changes.txt \
	    $$(if $$(call rehearsal_anchors,$(1)),--anchors $$(call rehearsal_folder,$(1))/netlist/anchors.txt) --top $(2) \
	    --out $$(call rehearsal_folder,$(1))/netlist/$(2).v
	$$(stage_done)
endef
$(foreach rehearsal,$(REHEARSALS),$(eval $(call rehearsal_rules,$(rehearsal),$(call rehearsal_level,$(rehearsal)))))

include tools/rehearsals.mk

# Sign-off of a rehearsal, and the scan shift check through its netlist. Each is a target of its
# own, so that make -n prints the sign-off command and does not run it; make -k runs both.
# $(1) rehearsal, $(2) level
define rehearsal_signoff_rules
.PHONY: rehearsal-$(1) rehearsal-signoff-$(1) rehearsal-scan-$(1)
rehearsal-$(1): rehearsal-signoff-$(1) rehearsal-scan-$(1)

rehearsal-signoff-$(1): | $$(call stamp,eco/$(1),copy) $$(call stamp,eco/$(1),$$(rehearsal_synth_$(1))) $$(call stamp,eco/$(1),layout)
	signoff run signoff/$$(call rehearsal_signoff,$(1)).toml --out build/signoff/$$(call rehearsal_signoff,$(1)) \
	    -j $$(SIGNOFF_CORES) $$(SIGNOFF_FLAGS)

rehearsal-scan-$(1): | $$(call stamp,eco/$(1),layout)
	$$(MAKE) --no-print-directory -f tools/checks.mk check-scan-$(2) CHECKS=$$(call rehearsal_folder,$(1))/checks \
	    SCAN_NETLISTS_$(2)="$$(call rehearsal_scan_netlists_$(2),$(1))"
endef
$(foreach rehearsal,$(REHEARSALS),$(eval $(call rehearsal_signoff_rules,$(rehearsal),$(call rehearsal_level,$(rehearsal)))))

.PHONY: rehearsals
rehearsals: $(addprefix rehearsal-,$(REHEARSALS))
