# place and route runs on laypnr through the stock flow
OPENROAD_EXE = /usr/local/bin/laypnr
export OPENROAD_EXE
LAYOUT_TOOL_VERSION := $(shell $(OPENROAD_EXE) -version 2>&1 | head -1)

# laypnr's tree builder takes the limits on clock skew and slew as options of its own; the
# levels' configurations give the limits and add these options to the tree builder's arguments
export CLOCK_TREE_LIMITS = -max_skew $$(CLOCK_SKEW_LIMIT) -max_slew $$(CLOCK_SLEW_LIMIT)

# the router's hold repair also pads ends that already meet the margin; an ECO keeps to those
# that miss it, and aims them 1 ps past the margin, since routing the new cells moved one top
# input 0.5 ps back under it
export ECO_HOLD_REPAIR_OPTIONS = -hold_missed_only -hold_beyond 1

# the tool's own settings for the top, sourced once its floorplan is made; the file joins the
# top's floorplan key
export LAYOUT_TOOL_SETTINGS = $(CURDIR)/tools/layout_settings.tcl
LAYOUT_TOOL_SETTINGS_FILES := tools/layout_settings.tcl

# the programs that sign-off needs from this include
SIGNOFF_PROGRAMS += $(OPENROAD_EXE)
