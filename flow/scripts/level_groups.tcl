# path groups of one level after a stage, in functional mode at the slow corner
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(GROUP_STAGE)
load_design $stage.odb $stage.sdc

# wires as the stage report takes them: estimated before routing, extracted after it
if { $stage != "3_place" } {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
}
if { [string match 3_* $stage] || [string match 4_* $stage] } {
  estimate_parasitics -placement
} elseif { [string match 5_1_* $stage] } {
  estimate_parasitics -global_routing
} else {
  read_spef $::env(RESULTS_DIR)/$stage.spef
}

set_case_analysis 0 [get_ports scan_en]
source [file join [file dirname [info script]] path_groups.tcl]
report_path_groups "$::env(DESIGN_NAME) at $stage" $::env(GROUP_FILE) {-scenes slow}
