# Setup and hold slack of every endpoint of the final layout as the ECO stage times it, one table a
# corner in the form of sign-off's timing tables, for the end-by-end comparison with sign-off.
# SIGNOFF_MODE picks the constraints' mode.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
source [file join $::env(FLOW_SCRIPTS_DIR) routed_timing.tcl]

set spef $::env(ENDPOINT_SPEF)
if { ![file exists $spef] } {
  error "endpoint slacks: $spef is missing"
}
read_parasitics $spef

file mkdir $::env(ENDPOINT_DIR)
foreach {corner name} {slow SS fast FF} {
  if { $corner ni $::env(CORNERS) } {
    continue
  }
  set out [open $::env(ENDPOINT_DIR)/$name.tsv w]
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 10000000 -endpoint_path_count 1]
    if { ![llength $ends] } {
      error "endpoint slacks: no $side path is timed at $corner"
    }
    foreach end $ends {
      set pin [$end pin]
      puts $out [join [list slack $side [$end check_role] [$pin is_top_level_port] \
        [format %.6f [expr { [$end slack] * 1e9 }]] [get_full_name $pin] \
        [get_full_name [get_property $end startpoint]]] \t]
    }
    puts "endpoint slacks $::env(SIGNOFF_MODE) $name $side: [llength $ends] ends"
  }
  close $out
}
