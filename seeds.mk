# The tile laid out again with other draws of the global placer, from the same netlist and
# settings, through routing and extraction, for the spread of its routed timing. Each seed has its
# own build folder and keeps no stage keys: it is a measurement, not part of a release. Neither
# target builds a stage of its own level, so a thread count given here cannot start one.
TILE_SEEDS ?= 1 2
SEED_CORES ?= 4
seed_dir = build/seeds/oic_tile_seed$(1)
seed_results = $(call seed_dir,$(1))/flow/results/asap7/oic_tile/base
seed_logs = $(call seed_dir,$(1))/flow/logs/asap7/oic_tile/base
seed_flow = $(call flow,oic_tile) WORK_HOME=$(CURDIR)/$(call seed_dir,$(1))/flow NUM_CORES=$(SEED_CORES) \
	'GLOBAL_PLACEMENT_ARGS=-random_seed $(1)'

# $(1) seed, $(2) stage: the stage report and the path groups
seed_report = $(call seed_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/stage_report.tcl \
	RUN_LOG_NAME_STEM=report_$(2) REPORT_STAGE=$(2) > /dev/null && \
	grep -h '^summary' $(call seed_logs,$(1))/report_$(2).log && \
	$(call seed_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/level_groups.tcl RUN_LOG_NAME_STEM=groups_$(2) \
	GROUP_STAGE=$(2) GROUP_FILE=$(CURDIR)/$(call seed_dir,$(1))/groups_$(2).txt > /dev/null && \
	cat $(call seed_dir,$(1))/groups_$(2).txt

.PHONY: tile-seeds $(addprefix tile-seed-,$(TILE_SEEDS))
tile-seeds: $(addprefix tile-seed-,$(TILE_SEEDS))

$(addprefix tile-seed-,$(TILE_SEEDS)): tile-seed-%:
	test -f build/oic_tile/synth/oic_tile.v
	rm -rf $(call seed_dir,$*) && mkdir -p $(call seed_results,$*)
	cp build/oic_tile/synth/oic_tile.v $(call seed_results,$*)/1_2_yosys.v
	cp build/oic_tile/synth/oic_tile.sdc $(call seed_results,$*)/1_2_yosys.sdc
	$(call seed_flow,$*) do-1_synth
	$(call seed_flow,$*) do-floorplan do-place do-cts do-5_1_grt
	$(call seed_report,$*,5_1_grt)
	$(call seed_flow,$*) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	grep -h 'Number of violations' $(call seed_logs,$*)/5_2_route.log | tail -1
	$(call seed_report,$*,6_final)

# the same path groups for the build of each level, at global route and routed
.PHONY: groups-oic_tile groups-oic_top
groups-oic_tile groups-oic_top: groups-%:
	test -f $(call results,$*)/6_final.spef
	$(foreach stage,5_1_grt 6_final,$(call flow,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/level_groups.tcl \
	RUN_LOG_NAME_STEM=groups_$(stage) GROUP_STAGE=$(stage) GROUP_FILE=$(CURDIR)/build/$*/groups_$(stage).txt > /dev/null && \
	cat build/$*/groups_$(stage).txt && ) true
