# The flow's timing against sign-off's, end by end, on the final layouts: the ECO stage's timing
# of each level in each mode on the final parasitics, beside sign-off's tables of the same layout.
# The final parasitics must equal sign-off's net by net, and the router's own extraction of the
# final layout is set beside them for the record.
CORRELATION := build/correlation
CORRELATION_MODES := func shift
CORRELATION_SIGNOFF ?= build/signoff
correlation_copies_oic_top = --tile-copies

# In shift mode the router's timer lists no setup check at the scan-enable pins and a few scan
# ports, which sign-off reads with over 6 ns of the 10 ns shift period to spare.
correlation_untimed_shift_max = --untimed-over 1000

# $(1) level, $(2) mode
define correlation_table_rules
$(CORRELATION)/$(1)/$(2)/SS.tsv: $$(call stamp,$(1),7_eco) flow/scripts/endpoint_slacks.tcl flow/scripts/routed_timing.tcl
	rm -rf $(CORRELATION)/$(1)/$(2) && mkdir -p $(CORRELATION)/$(1)/$(2)
	$$(call flow,$(1)) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/endpoint_slacks.tcl \
		RUN_LOG_NAME_STEM=endpoints_$(2) ENDPOINT_SPEF=$(CURDIR)/$$(call final,$(1))/6_final.spef \
		ENDPOINT_DIR=$(CURDIR)/$(CORRELATION)/$(1)/$(2) SIGNOFF_MODE=$(2) > $(CORRELATION)/$(1)/$(2).log 2>&1 \
		|| { tail -5 $(CORRELATION)/$(1)/$(2).log; exit 1; }
	grep '^endpoint slacks' $(CORRELATION)/$(1)/$(2).log
endef
$(foreach level,$(LEVELS),$(foreach mode,$(CORRELATION_MODES),$(eval $(call correlation_table_rules,$(level),$(mode)))))

# $(1) level, $(2) mode, $(3) corner, $(4) side: slack of every end, flow minus sign-off, by class
correlation_compare = ( $(PYTHON) scripts/compare_endpoints.py --flow $(CORRELATION)/$(1)/$(2)/$(3).tsv \
	--signoff $(CORRELATION_SIGNOFF)/$(1)/timing/$(2)/$(3)/sta.tsv --side $(4) --level $(1) --label "$(2) $(3)" \
	$(correlation_copies_$(1)) $(correlation_untimed_$(2)_$(4)) --table $(CORRELATION)/$(1)/$(2)_$(3)_$(4).tsv \
	> $(CORRELATION)/$(1)/$(2)_$(3)_$(4).txt; status=$$$$?; cat $(CORRELATION)/$(1)/$(2)_$(3)_$(4).txt; exit $$$$status )

.PHONY: correlation test-correlation
correlation: $(addprefix correlation-,$(LEVELS))

define correlation_rules
.PHONY: correlation-$(1)
correlation-$(1): $(foreach mode,$(CORRELATION_MODES),$(CORRELATION)/$(1)/$(mode)/SS.tsv) test-correlation
	$(PYTHON) scripts/compare_spef.py $$(call final,$(1))/6_final.spef $(CORRELATION_SIGNOFF)/$(1)/parasitics/SS.spef \
		--tolerance-total 0 --tolerance-net 0 --floor 0 > $(CORRELATION)/$(1)/spef_signoff.txt; \
		status=$$$$?; tail -4 $(CORRELATION)/$(1)/spef_signoff.txt; test $$$$status = 0
	$(PYTHON) scripts/compare_spef.py $$(call final,$(1))/6_final.router.spef $$(call final,$(1))/6_final.spef \
		--table $(CORRELATION)/$(1)/spef_router.tsv > $(CORRELATION)/$(1)/spef_router.txt; \
		status=$$$$?; cat $(CORRELATION)/$(1)/spef_router.txt; test $$$$status = 0
	$(foreach mode,$(CORRELATION_MODES),$(call correlation_compare,$(1),$(mode),SS,max) && \
		$(call correlation_compare,$(1),$(mode),SS,min) && $(call correlation_compare,$(1),$(mode),FF,min) && ) true
endef
$(foreach level,$(LEVELS),$(eval $(call correlation_rules,$(level))))

test-correlation:
	$(PYTHON) -m pytest -q tests/test_compare_spef.py tests/test_compare_endpoints.py
