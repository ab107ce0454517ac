# The top's layout that the project's checks read is a variant of the top's flow, limit_monitor
# for release 1.2's ECO or eco for release 1.1's frozen top. The top's sources, synthesized
# netlist and sign-off report follow it. The tile is release 1.1's under both.
CHECK_TOP_VARIANT ?= limit_monitor

check_top_design_limit_monitor = build/eco/limit_monitor.json
check_top_synth_limit_monitor = build/eco/netlist/oic_top.v
check_top_signoff_limit_monitor = oic_top-limit_monitor
check_top_new_flops_limit_monitor = u_limit_monitor.*

check_top_design_eco = design.json
check_top_synth_eco = build/oic_top/synth/oic_top.v
check_top_signoff_eco = oic_top

ifeq ($(check_top_design_$(CHECK_TOP_VARIANT)),)
$(error CHECK_TOP_VARIANT is $(CHECK_TOP_VARIANT), not limit_monitor or eco)
endif

CHECK_TOP_DESIGN = $(check_top_design_$(CHECK_TOP_VARIANT))
CHECK_TOP_SYNTH = $(check_top_synth_$(CHECK_TOP_VARIANT))

# $(1) level: its flow variant and its sign-off folder
check_variant = $(if $(filter oic_top,$(1)),$(CHECK_TOP_VARIANT),eco)
check_signoff = $(if $(filter oic_top,$(1)),$(check_top_signoff_$(CHECK_TOP_VARIANT)),$(1))
