# standard-cell power of a level at global route, typical corner, with the timer's default
# activity; a figure to compare trials by, not the workload's power
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb

# The saved constraints name the slow library's driving cell, which this corner does not load.
set ::env(SDC_NO_DRIVING_CELL) 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing

set_case_analysis 0 [get_ports scan_en]
report_power -digits 4
