# synthesis with gatesyn

SYNTH_THREADS ?= 4
SYNTH_EFFORT ?= medium
SYNTH_LEVELS = oic_tile oic_top
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_VIEW_DIR = build/macros
MACROS = fakeregfile_64x64 fakeram_256x128
MACRO_VIEWS = $(foreach macro,$(MACROS),$(foreach corner,ss tt ff,$(MACRO_VIEW_DIR)/$(macro)_$(corner).lib))

# sources as the designs state them; the top reads the tile as a black box
design_files = $(if $(wildcard $(1)),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))
SYNTH_SOURCES_oic_tile = $(call design_files,designs/oic_tile.json)
SYNTH_SOURCES_oic_top = $(call design_files,design.json)
SYNTH_BLACK_BOXES_oic_tile = -
SYNTH_BLACK_BOXES_oic_top = oic_tile
CELL_STATS_BLOCKS_oic_top = --block oic_tile

CELL_STATS_LIBS = --lib '$(ASAP7_LIB)/asap7sc7p5t_*_SS_nldm_2*.lib*' --lib '$(MACRO_VIEW_DIR)/*_ss.lib'

.PHONY: macro-views synth synth-branches cell-stats $(addprefix synth-,$(SYNTH_LEVELS))

# the generated views follow the generator and the kit's typical views of the SRAMs
KEY_macros_views := $(call key,scripts/make_macro_views.py $(foreach macro,$(MACROS),$(ASAP7_LIB)/$(macro).lib),,$(FLOW_HOME) $(MACROS))
$(call stage_results,macros,views,$(MACRO_VIEWS))

macro-views: $(call stamp,macros,views)

$(call stamp,macros,views):
	$(call stage_start,macros,views,views)
	$(PYTHON) scripts/make_macro_views.py --out $(MACRO_VIEW_DIR) $(MACROS)
	$(stage_done)

synth: $(addprefix synth-,$(SYNTH_LEVELS))

# The netlist, the SDC that layout reads beside it, the stages that guide equivalence, reports and
# the log. Layout reads the SDC without a mode, which gives functional clocks with scan_en free.
SYNTH_TOOL_VERSION := $(shell gatesyn --version 2>&1 | head -1)
SYNTH_SETTINGS = $(SYNTH_TOOL_VERSION) threads $(SYNTH_THREADS) effort $(SYNTH_EFFORT) $(FLOW_HOME)

define synth_level
KEY_$(1)_synth := $$(call key,$$(SYNTH_SOURCES_$(1)) constraints/$(1).sdc tools/synth.tcl scripts/cell_stats.py,\
    $$(KEY_macros_views),$$(SYNTH_SETTINGS) $$(SYNTH_BLACK_BOXES_$(1)) $$(SYNTH_SOURCES_$(1)))
$$(call stage_results,$(1),synth,build/$(1)/synth/$(1).v build/$(1)/synth/$(1).sdc)

$$(call stamp,$(1),synth): | $$(call stamp,macros,views)
	$$(call stage_start,$(1),synth,$$(STAGES_$(1)))
	rm -rf build/$(1)/synth/stages && mkdir -p build/$(1)/synth
	cp constraints/$(1).sdc build/$(1)/synth/$(1).sdc
	SYNTH_THREADS=$$(SYNTH_THREADS) SYNTH_EFFORT=$$(SYNTH_EFFORT) gatesyn tools/synth.tcl $(1) build/$(1)/synth constraints/$(1).sdc $$(MACRO_VIEW_DIR) \
	    $$(SYNTH_BLACK_BOXES_$(1)) $$(SYNTH_SOURCES_$(1)) > build/$(1)/synth/synth.log 2>&1 \
	    || { tail -40 build/$(1)/synth/synth.log; exit 1; }
	$$(PYTHON) scripts/cell_stats.py build/$(1)/synth/$(1).v --top $(1) $$(CELL_STATS_LIBS) $$(CELL_STATS_BLOCKS_$(1)) \
	    --json build/$(1)/synth/cell_stats.json > build/$(1)/synth/cell_stats.txt
	cat build/$(1)/synth/cell_stats.txt
	grep -h "worst setup slack" build/$(1)/synth/synth.log
	$$(stage_done)
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))

# the stamps' keys exist only once the rules above are made
synth-oic_tile: $(call stamp,oic_tile,synth)
synth-oic_top: $(call stamp,oic_top,synth)

# sizing runs at other branch counts, from a private copy of the package
SYNTH_BRANCH_COUNTS = 2 3 4
synth-branches: $(foreach count,$(SYNTH_BRANCH_COUNTS),build/oic_tile/synth_b$(count)/oic_tile.v)

build/oic_tile/synth_b%/oic_tile.v: $(SYNTH_SOURCES_oic_tile) constraints/oic_tile.sdc tools/synth.tcl | $(call stamp,macros,views)
	rm -rf $(@D)/stages && mkdir -p $(@D)
	sed 's/localparam int BRANCHES = [0-9]*;/localparam int BRANCHES = $*;/' rtl/oic_pkg.sv > $(@D)/oic_pkg.sv
	grep -q 'BRANCHES = $*;' $(@D)/oic_pkg.sv
	SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl oic_tile $(@D) constraints/oic_tile.sdc $(MACRO_VIEW_DIR) - \
	    $(@D)/oic_pkg.sv $(filter-out rtl/oic_pkg.sv,$(SYNTH_SOURCES_oic_tile)) > $(@D)/synth.log 2>&1 \
	    || { tail -40 $(@D)/synth.log; exit 1; }
	$(PYTHON) scripts/cell_stats.py $@ --top oic_tile $(CELL_STATS_LIBS) --json $(@D)/cell_stats.json > $(@D)/cell_stats.txt
	cat $(@D)/cell_stats.txt
	grep -h "worst setup slack" $(@D)/synth.log

cell-stats: $(foreach level,$(SYNTH_LEVELS),$(call stamp,$(level),synth))
	@for level in $(SYNTH_LEVELS); do echo "== $$level"; cat build/$$level/synth/cell_stats.txt; done

include tools/equivalence.mk

# the programs that sign-off needs from this include
SIGNOFF_PROGRAMS += gatesyn
