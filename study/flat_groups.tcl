# sta -exit study/flat_groups.tcl, with the files of flat_design.tcl, FLAT_CORNER and GROUP_FILE
# set: the study's path groups of the top with every tile, each level's wires from its global
# routes; setup at the slow corner, hold at the fast one
set propagated 1
set study_dir [file dirname [file normalize [info script]]]
source [file join $study_dir .. scripts flat_design.tcl]
source [file join $study_dir path_groups.tcl]
set corner [required FLAT_CORNER]
puts [format "flat %s: setup worst %.1f ps, total %.1f ps" $corner [worst_slack -max] [total_negative_slack -max]]
puts [format "flat %s: hold worst %.1f ps, total %.1f ps" $corner [worst_slack -min] [total_negative_slack -min]]

if { $corner eq "ss" } {
  report_path_groups "oic_top flat with [llength $copies] tiles at global route" $::env(GROUP_FILE) {}
  report_checks -path_delay min -group_path_count 10 -format end -digits 1
} else {
  set out [open $::env(GROUP_FILE) w]
  puts $out [format "flat %s: hold worst %.1f ps, total %.1f ps" $corner [worst_slack -min] [total_negative_slack -min]]
  close $out
  report_checks -path_delay min -group_path_count 10 -format end -digits 1
}
