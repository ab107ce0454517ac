# equivalence of the ECO's routed top with the patched copy's RTL, by gatesyn and eqcheck

# The proof of the ECO's routed top against the patched copy's RTL is a chain of three links, since
# no single proof decided (run record Limit monitor: equivalence, rule proofs and refusals). The
# patched copy is synthesized once more with the operators of the frozen build, whose choices a
# second run of the frozen synthesis writes; that run must give the frozen netlist byte for byte, or
# its choices describe another netlist. Each link then compares two designs that differ little: the
# patched RTL with that netlist, guided by its own stages, that netlist with the ECO's synthesized
# netlist (files.synth of the sign-off), and that with the routed netlist.
ECO_LIKE := build/eco/like
KEY_eco_like := $(call key,tools/synth_like.tcl tools/synth.tcl constraints/oic_top.sdc,\
    $(KEY_oic_top_synth) $(KEY_eco_copy) $(KEY_macros_views),$(SYNTH_SETTINGS) oic_tile)
$(call stage_results,eco,like,$(ECO_LIKE)/patched/oic_top.v $(ECO_LIKE)/patched/stages/hints.lec)

$(call stamp,eco,like): | $(call stamp,oic_top,synth) $(call stamp,eco,copy) $(call stamp,macros,views)
	$(call stage_start,eco,like,like)
	rm -rf $(ECO_LIKE) && mkdir -p $(ECO_LIKE)/frozen $(ECO_LIKE)/patched
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) gatesyn tools/synth_like.tcl - $(ECO_LIKE)/frozen/choices.txt \
	    oic_top $(ECO_LIKE)/frozen constraints/oic_top.sdc $(MACRO_VIEW_DIR) oic_tile $(SYNTH_SOURCES_oic_top) \
	    > $(ECO_LIKE)/frozen/synth.log 2>&1 || { tail -40 $(ECO_LIKE)/frozen/synth.log; exit 1; }
	cmp $(ECO_LIKE)/frozen/oic_top.v build/oic_top/synth/oic_top.v
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) gatesyn tools/synth_like.tcl $(ECO_LIKE)/frozen/choices.txt \
	    $(ECO_LIKE)/patched/choices.txt oic_top $(ECO_LIKE)/patched constraints/oic_top.sdc $(MACRO_VIEW_DIR) oic_tile \
	    $(ECO_SOURCES) > $(ECO_LIKE)/patched/synth.log 2>&1 || { tail -40 $(ECO_LIKE)/patched/synth.log; exit 1; }
	grep -h "FLOW-063" $(ECO_LIKE)/patched/synth.log
	$(stage_done)

SYNTH_SOURCES_eco = $(ECO_SOURCES)
EQ_TOP_eco = oic_top
EQ_STAGES_eco = $(ECO_LIKE)/patched/stages
EQ_CLOCKS_eco = $(EQ_CLOCKS_oic_top)
EQ_BLACK_BOXES_eco = $(EQ_BLACK_BOXES_oic_top)
EQ_LEFS_eco = $(EQ_LEFS_oic_top)
EQ_FINAL_eco ?= build/oic_top/flow/results/asap7/oic_top/limit_monitor/6_final.v
EQ_NETLIST_LIBS_eco = $(EQ_LIBS) $(EQ_BUILD)/oic_tile/views/oic_tile_ss.lib

# the links
$(eval $(call eq_check,eco,eq-eco-rtl,eq_rtl,$(ECO_LIKE)/patched/oic_top.v))
eq-eco-rtl: | $(call stamp,eco,like)
$(eval $(call eq_netlists,eq-eco-synth,eco/eq_synth,oic_top,$(ECO_LIKE)/patched/oic_top.v,$(ECO_NETLIST)/oic_top.v,$(EQ_NETLIST_LIBS_eco)))
eq-eco-synth: | $(call stamp,eco,like) $(call stamp,eco,netlist)
$(eval $(call eq_netlists,eq-eco-layout,eco/eq_layout,oic_top,$(ECO_NETLIST)/oic_top.v,$(EQ_FINAL_eco),$(EQ_NETLIST_LIBS_eco)))
eq-eco-layout: | $(call stamp,eco,netlist)

# The direct proof of the routed netlist against the patched RTL, guided by a ladder that goes on
# from the patched synthesis' stages through the two netlists that the links compare. It took 42
# minutes of its hour on an idle machine (run 58), so it gets two.
ECO_LADDER := build/eco_direct/ladder
KEY_eco_direct_synth := $(call key,tools/eco_proof.mk,$(KEY_eco_like) $(KEY_eco_netlist))
$(call stage_results,eco_direct,synth,$(ECO_LADDER)/hints.lec)

$(call stamp,eco_direct,synth): | $(call stamp,eco,like) $(call stamp,eco,netlist)
	$(call stage_start,eco_direct,synth,synth)
	rm -rf $(ECO_LADDER) && mkdir -p $(ECO_LADDER)
	cp $(ECO_LIKE)/patched/stages/* $(ECO_LADDER)/
	$(PYTHON) scripts/drop_ports.py $(ECO_LIKE)/patched/oic_top.v $(ECO_LADDER)/netlist.v --top oic_top --port scan_out
	$(PYTHON) scripts/drop_ports.py $(ECO_NETLIST)/oic_top.v $(ECO_LADDER)/eco_synth.v --top oic_top --port scan_out
	printf '%s\n' "middle cells cells.v oic_top" "middle adders adders.v oic_top" "middle mapped mapped.v oic_top" \
	    "middle netlist netlist.v oic_top" "middle eco_synth eco_synth.v oic_top" \
	    "guide cells adders mapped netlist eco_synth" > $(ECO_LADDER)/hints.lec
	$(stage_done)

SYNTH_SOURCES_eco_direct = $(ECO_SOURCES)
EQ_TOP_eco_direct = oic_top
EQ_STAGES_eco_direct = $(ECO_LADDER)
EQ_CLOCKS_eco_direct = $(EQ_CLOCKS_oic_top)
EQ_BLACK_BOXES_eco_direct = $(EQ_BLACK_BOXES_oic_top)
EQ_LEFS_eco_direct = $(EQ_LEFS_oic_top)
$(eval $(call eq_check,eco_direct,eq-eco-direct,eq_final,$(EQ_FINAL_eco)))
eq-eco-direct: EQ_WALL_S = 7200

# the direct proof, and the chain beside it as a quick second answer
.PHONY: eq-eco-final
eq-eco-final: eq-eco-direct eq-eco-rtl eq-eco-synth eq-eco-layout

# The direct proof and the last link on two bad copies of the routed netlist, one gate of the
# monitor and one frozen gate each changed to the other function with the same pins. Neither proof
# may pass on either copy, and one of them must show the difference.
ECO_BAD_GATES = monitor:limit_monitor_eco_288_:OR2x6_ASAP7_75t_SL:AND2x6_ASAP7_75t_SL \
    frozen:_32734_:OR2x2_ASAP7_75t_L:AND2x2_ASAP7_75t_L
eco_bad_name = $(word 1,$(subst :, ,$(1)))
$(foreach bad,$(ECO_BAD_GATES),$(eval $(call eq_netlists,eq-eco-bad-$(call eco_bad_name,$(bad)),eco/eq_bad_$(call eco_bad_name,$(bad)),oic_top,$(ECO_NETLIST)/oic_top.v,$(EQ_BUILD)/eco/bad_$(call eco_bad_name,$(bad)).v,$(EQ_NETLIST_LIBS_eco))))
$(foreach bad,$(ECO_BAD_GATES),$(eval $(call eq_check,eco_direct,eq-eco-direct-bad-$(call eco_bad_name,$(bad)),eq_bad_$(call eco_bad_name,$(bad)),$(EQ_BUILD)/eco/bad_$(call eco_bad_name,$(bad)).v)))
$(foreach bad,$(ECO_BAD_GATES),$(eval eq-eco-direct-bad-$(call eco_bad_name,$(bad)): EQ_WALL_S = 7200))

.PHONY: test-eq-eco
test-eq-eco: | $(call stamp,eco,netlist) $(call stamp,eco_direct,synth)
	@for bad in $(ECO_BAD_GATES); do \
	  set -- $$(echo $$bad | tr : ' '); \
	  $(PYTHON) scripts/swap_cell.py $(EQ_FINAL_eco) $(EQ_BUILD)/eco/bad_$$1.v --instance $$2 --cell $$3 --to $$4 || exit 1; \
	  $(MAKE) --no-print-directory -k -j 2 eq-eco-direct-bad-$$1 eq-eco-bad-$$1 > $(EQ_BUILD)/eco/bad_$$1.log 2>&1; \
	  $(EQ_SUMMARY) $(EQ_BUILD)/eco/bad_$$1.log | cut -c1-160; \
	  if [ $$(grep -c "Verdict: " $(EQ_BUILD)/eco/bad_$$1.log) -ne 2 ] || grep -q "Verdict: EQUIVALENT" $(EQ_BUILD)/eco/bad_$$1.log \
	      || ! grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(EQ_BUILD)/eco/bad_$$1.log; then \
	    echo "FAIL test-eq-eco: the proofs did not both fail, with a difference shown, on $$2 changed"; exit 1; \
	  fi; \
	  echo "test-eq-eco: both proofs fail with $$2 changed, and one shows the difference, as they must"; \
	done

.PHONY: eco-like
eco-like: $(call stamp,eco,like)
