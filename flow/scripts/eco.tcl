source $::env(SCRIPTS_DIR)/load.tcl

# A second pass of the stage, with the slow corner alone, repairs the inputs to their own
# allowance at that corner, since the constraints give the inputs one minimum delay at every
# corner. It starts from the first pass's results.
set slow_pass [env_var_equals ECO_PASS slow]
if { $slow_pass && ![env_var_exists_and_non_empty ECO_SLOW_INPUT_HOLD_ALLOWANCE] } {
  puts "eco: the level has no slow-corner pass"
  exit
}
set start [expr { $slow_pass ? "6_1_fill" : "6_final" }]
load_design $start.odb $start.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set results $::env(ECO_RESULTS_DIR)
file mkdir $results

source [file join $::env(FLOW_SCRIPTS_DIR) routed_timing.tcl]

# The inputs are repaired to the hold slack that the chip is given as its allowance for early
# arrival, which lies above the ECO's margin for the other paths.
if { $slow_pass } {
  set ::env(INPUT_HOLD_ALLOWANCE) $::env(ECO_SLOW_INPUT_HOLD_ALLOWANCE)
} elseif { [env_var_exists_and_non_empty ECO_INPUT_HOLD_ALLOWANCE] } {
  set ::env(INPUT_HOLD_ALLOWANCE) $::env(ECO_INPUT_HOLD_ALLOWANCE)
}

set spef $::env(RESULTS_DIR)/$start.spef
if { ![file exists $spef] } {
  error "eco: $spef is missing"
}
read_parasitics $spef

# setup or hold ends of one corner: failing, inside the margin, worst slack over the path groups
proc path_ends { delay corner margin } {
  set group_worst [find_timing_paths -path_delay $delay -scenes $corner]
  if { ![llength $group_worst] } {
    error "eco: no $delay path is timed at $corner"
  }
  set worst [tcl::mathfunc::min {*}[lmap end $group_worst { get_property $end slack }]]
  set failing 0
  set inside 0
  foreach end [find_timing_paths -path_delay $delay -scenes $corner -slack_max $margin \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    if { [get_property $end slack] < 0 } {
      incr failing
    } else {
      incr inside
    }
  }
  return [list $failing $inside $worst]
}

# slew, capacitance and fanout violators of one corner, listed in the log
proc limit_violations { corner } {
  with_output_to_variable text [list report_check_types -scenes $corner -max_slew -max_capacitance \
    -max_fanout -violators -digits 1]
  if { [string trim $text] != "" } {
    puts $text
  }
  set counts {slew 0 capacitance 0 fanout 0}
  set kind ""
  foreach line [split $text \n] {
    if { [regexp {^max (slew|capacitance|fanout)} $line -> heading] } {
      set kind $heading
    } elseif { [string match *VIOLATED* $line] } {
      if { $kind == "" } {
        error "eco: violator outside a section of the limit report: $line"
      }
      dict incr counts $kind
    }
  }
  return $counts
}

# Setup ends inside the margin are counted but not repaired, because the routed flow leaves some
# there and sign-off judges slack against zero. Hold ends under the ECO's own margin are repaired:
# the global routes' estimate cannot see them all, the input wires above all.
proc report_violations { when } {
  set totals {setup 0 hold 0 hold_short 0 slew 0 capacitance 0 fanout 0}
  foreach corner $::env(CORNERS) {
    lassign [path_ends max $corner $::env(SETUP_SLACK_MARGIN)] setup setup_inside setup_worst
    lassign [path_ends min $corner $::env(ECO_HOLD_SLACK_MARGIN)] hold hold_inside hold_worst
    set counts [dict merge [limit_violations $corner] [list setup $setup hold $hold hold_short $hold_inside]]
    if { $setup } {
      report_checks -path_delay max -scenes $corner -slack_max 0 -group_path_count 20 -format end -digits 1
    }
    if { $hold } {
      report_checks -path_delay min -scenes $corner -slack_max 0 -group_path_count 20 -format end -digits 1
    }
    puts [format "eco %s, %s: setup %d failing, %d inside %s ps, worst %.1f ps;\
      hold %d failing, %d inside %s ps, worst %.1f ps; slew %d, capacitance %d, fanout %d failing" \
      $when $corner $setup $setup_inside $::env(SETUP_SLACK_MARGIN) $setup_worst \
      $hold $hold_inside $::env(ECO_HOLD_SLACK_MARGIN) $hold_worst \
      [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]
    dict for {kind count} $counts {
      dict incr totals $kind $count
    }
  }

  # each corner's counts against the timer's totals, so that an unread report cannot pass as clean
  set timer [list setup [sta::endpoint_violation_count max] hold [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
  dict for {kind count} $timer {
    if { ($count > 0) != ([dict get $totals $kind] > 0) } {
      error "eco: $when, the corners show [dict get $totals $kind] $kind violations and the timer $count"
    }
  }
  if { [sta::max_fanout_check_limit] >= 1e30 } {
    puts "eco $when: no fanout limit is set"
  }
  return $totals
}

proc total { counts } {
  return [tcl::mathop::+ {*}[dict values $counts]]
}

set before [report_violations before]
if { [total $before] == 0 } {
  puts "eco: nothing to repair, the routed database is passed on unchanged"
  if { !$slow_pass } {
    foreach {source target} {6_final.odb 6_1_fill.odb 6_final.sdc 6_1_fill.sdc 6_final.sdc 5_route.sdc \
                               6_final.spef 6_1_fill.spef} {
      file copy -force $::env(RESULTS_DIR)/$source $results/$target
      file mtime $results/$target [clock seconds]
    }
  }
  exit
}

# connections of a net, by instance and pin
proc net_pins { net } {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

# A failed stage leaves its database under its own name, so that the final steps never
# take it up.
proc failed { message } {
  write_db $::env(ECO_RESULTS_DIR)/eco_failed.odb
  error "eco: $message"
}

# Each round repairs on the last extraction, routes the changed nets and extracts them. A second
# round mends the few ends that the new wires leave under their targets, since the repair can only
# estimate those wires.
set rounds $::env(ECO_ROUNDS)
for { set round 1 } { $round <= $rounds } { incr round } {
  # room for new cells
  remove_fillers

  # cells and connections before the repair
  set old_cells [dict create]
  foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set old_nets [dict create]
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set old_nets [$net getName] [net_pins $net]
    }
  }

  # repair
  source $::env(FASTROUTE_TCL)
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  global_route -start_incremental
  if { [dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] } {
    repair_design
  }
  if { [dict get $before setup] } {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  }
  # Hold repair takes options of the place-and-route tool from the tools' make include, so that
  # an ECO pads only the ends that miss the margin.
  if { [dict get $before hold] + [dict get $before hold_short] } {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_SLACK_MARGIN) {*}[env_var_or_empty ECO_HOLD_REPAIR_OPTIONS] \
      -verbose
  }

  # legalize only new, resized and moved cells, the others locked in place
  set changed_cells {}
  set added 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $old_cells $name] } {
      lappend changed_cells $inst
      incr added
    } elseif { [dict get $old_cells $name] != [list [[$inst getMaster] getName] [$inst getLocation]] } {
      lappend changed_cells $inst
    } elseif { [$inst getPlacementStatus] in {PLACED FIRM} } {
      lappend locked $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
  check_placement -verbose

  # wires of the nets whose pins changed or moved
  set touched [dict create]
  foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" } {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  set rerouted 0
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$net isSpecial] } {
      continue
    }
    if { [dict exists $touched $name] || ![dict exists $old_nets $name] \
           || [dict get $old_nets $name] != [net_pins $net] } {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  puts [format "eco: %d cells added, %d resized or moved, %d nets to route again" \
    $added [expr { [llength $changed_cells] - $added }] $rerouted]

  # incremental route of those nets
  global_route -end_incremental
  set drc_report $::env(REPORTS_DIR)/eco_drc.rpt
  file delete -force $drc_report
  set route_options "-verbose 1"
  if { [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] } {
    set route_options $::env(DETAILED_ROUTE_ARGS)
  }
  detailed_route -output_drc $drc_report {*}$route_options
  if { ![file exists $drc_report] } {
    error "eco: the router wrote no violation report"
  }
  set file [open $drc_report]
  set text [read $file]
  close $file
  set markers [regexp -all -line {^\s*violation type} $text]
  if { $markers == 0 && [string trim $text] != "" } {
    error "eco: $drc_report holds no violation the script can read"
  }
  if { ![design_is_routed] } {
    error "eco: nets are left unrouted"
  }
  set antennas [check_antennas]
  puts "eco: the router left $markers violations and $antennas antenna violations"

  if { $markers + $antennas > 0 } {
    failed "$markers routing and $antennas antenna violations remain, see $drc_report"
  }

  # fill and supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  # timing on the new wires
  extract_layout $results/6_1_fill.def $results/6_1_fill.spef
  read_parasitics $results/6_1_fill.spef
  set before [report_violations "after round $round"]
  set short [dict get $before hold_short]
  set failing [total [dict remove $before hold_short]]
  if { $failing == 0 } {
    break
  }
  if { $round == $rounds } {
    failed "$failing timing and limit violations remain over the corners"
  }
}
if { $short } {
  puts "eco: $short hold ends stay under the margin of $::env(ECO_HOLD_SLACK_MARGIN) ps, none failing"
}

write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
file copy -force $results/6_1_fill.sdc $results/5_route.sdc
