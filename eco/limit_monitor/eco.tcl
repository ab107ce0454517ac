source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(ECO_RESULTS_DIR)
file mkdir $results
source $::env(ECO_CELLS_FILE)
source [file join $::env(FLOW_SCRIPTS_DIR) scan_cells.tcl]

# the routed database's parasitics, for each corner
set spef $::env(RESULTS_DIR)/6_final.spef
if { ![file exists $spef] } {
  error "eco: $spef is missing"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# start state
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
set kept_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
  if { [$net isDoNotTouch] } {
    lappend kept_nets $net
  }
}
set kept_cells {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    lappend kept_cells $inst
  }
}
puts "eco: the frozen top has [dict size $start_cells] cells and [dict size $start_nets] nets"

# registers of the frozen top by their RTL names, without synthesis' suffix
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [regsub {\$.*$} $name {} register] } {
    dict set registers $register $inst
  }
}

proc register { name } {
  global registers
  if { ![dict exists $registers $name] } {
    error "eco: the frozen top has no register $name"
  }
  return [dict get $registers $name]
}

# a pin onto a net that the flow keeps from repair, such as the scan enable tree's
proc join_net { iterm net } {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc leave_net { iterm } {
  set net [$iterm getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $kept
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    error "eco: [$inst getName]/$pin joins no net"
  }
  return [$iterm getNet]
}

# The glue's inputs are the complements of frozen registers, read at the scan flops' QN, and the
# released read data at the read data register's D pins. Its outputs take those D pins over.
set file [open [file join [file dirname [info script]] frozen_registers.txt]]
set register_outputs [read $file]
close $file
set read_register u_register_bridge.core_rdata

# read data bits that the glue joins: bits 15 to 0 and bit 31
proc read_bit { base index } {
  if { [string match *_low $base] } {
    return $index
  }
  return {[31]}
}

# port bits of the glue: frozen nets for the inputs, new nets for the outputs
set port_nets [dict create]
set anchors [dict create]
set new_nets [dict create]
set touched [dict create]
foreach port [lsort -index 1 $eco_ports] {
  lassign $port bit direction
  regexp {^([^\[]+)(\[\d+\])?$} $bit -> base index
  if { $base == "clk_core" } {
    continue
  }
  if { [dict exists $register_outputs $base] } {
    set inst [register [dict get $register_outputs $base]$index]
    dict set port_nets $bit [pin_net $inst QN]
  } elseif { [string match released_rdata_* $base] } {
    set inst [register $read_register[read_bit $base $index]]
    dict set port_nets $bit [pin_net $inst D]
  } elseif { [string match read_data_* $base] } {
    set inst [register $read_register[read_bit $base $index]]
    set d_pin [$inst findITerm D]
    dict set touched [[$d_pin getNet] getName] 1
    set net [odb::dbNet_create $block limit_monitor_[string map {[ _ ] {}} $bit]]
    leave_net $d_pin
    join_net $d_pin $net
    dict set port_nets $bit $net
    dict set new_nets [$net getName] 1
  } else {
    error "eco: no frozen net is known for the glue's port $bit"
  }
  dict set anchors $bit $inst
}
if { [llength $eco_aliases] } {
  error "eco: the glue joins ports without a cell: $eco_aliases"
}

# cells
# Flops keep the register names that synthesis gave them, as scan flops; every other cell and net
# gets the monitor's prefix.
set new_cells {}
set new_flops {}
set cell_nets [dict create]
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    error "eco: no cell $master_name in the libraries"
  }
  set twin [scan_twin $master]
  if { $twin != $master } {
    set inst [odb::dbInst_create $block $twin [string map {[ \\[ ] \\]} $name]]
    lappend new_flops $inst
  } else {
    set inst [odb::dbInst_create $block $master limit_monitor_eco$name]
  }
  if { $inst == "NULL" } {
    error "eco: cell $name could not be made"
  }
  lappend new_cells $inst
  foreach {pin net_name} $pins {
    if { $pin == "CLK" && $twin != $master } {
      continue
    }
    if { [dict exists $port_nets $net_name] } {
      set net [dict get $port_nets $net_name]
      if { ![dict exists $new_nets [$net getName]] } {
        dict set touched [$net getName] 1
      }
    } elseif { [regexp {^clk_core$} $net_name] } {
      error "eco: cell $name takes the clock on $pin"
    } else {
      set net [$block findNet limit_monitor_eco$net_name]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block limit_monitor_eco$net_name]
        dict set new_nets [$net getName] 1
      }
    }
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" } {
      error "eco: $master_name has no pin $pin"
    }
    join_net $iterm $net
  }
}
puts "eco: [llength $new_cells] cells made, [llength $new_flops] of them scan flops"

# placement targets
# The flops go where the plan puts them: each lane's hit flop at the centre of that lane's DAC
# output registers, the sticky bits and the count at the read data register. Each other new cell
# then moves to the mean of its neighbours' places, a few rounds, so that it sits between the
# registers that it joins.
proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

proc mean_centre { insts } {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [centre $inst] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  return [list [expr { $sum_x / [llength $insts] }] [expr { $sum_y / [llength $insts] }]]
}

proc flop_site { name } {
  set name [string map {\\ {}} $name]
  if { [regexp {^u_limit_monitor\.lane_hit\[(\d+)\]} $name -> lane] } {
    set registers {}
    for { set bit 0 } { $bit < 8 } { incr bit } {
      lappend registers [register u_egress.dac_corr\[[expr { 8 * $lane + $bit }]\]]
    }
    return [mean_centre $registers]
  }
  if { [regexp {^u_limit_monitor\.limit_} $name] } {
    set registers {}
    for { set bit 0 } { $bit < 32 } { incr bit } {
      lappend registers [register u_register_bridge.core_rdata\[$bit\]]
    }
    return [mean_centre $registers]
  }
  error "eco: no site is planned for flop $name"
}

set fixed_points [dict create]
dict for {bit inst} $anchors {
  dict set fixed_points [[dict get $port_nets $bit] getName] [centre $inst]
}
set places [dict create]
set pinned [dict create]
foreach flop $new_flops {
  dict set places [$flop getName] [flop_site [$flop getName]]
  dict set pinned [$flop getName] 1
}
set die [$block getDieArea]
set die_centre [list [expr { ([$die xMin] + [$die xMax]) / 2.0 }] [expr { ([$die yMin] + [$die yMax]) / 2.0 }]]
foreach inst $new_cells {
  if { ![dict exists $places [$inst getName]] } {
    dict set places [$inst getName] $die_centre
  }
}
for { set round 0 } { $round < 40 } { incr round } {
  foreach inst $new_cells {
    if { [dict exists $pinned [$inst getName]] } {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      set net_name [$net getName]
      if { [dict exists $fixed_points $net_name] } {
        lassign [dict get $fixed_points $net_name] x y
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        incr count
      }
      if { [dict exists $new_nets $net_name] || [dict exists $fixed_points $net_name] } {
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if { $neighbour != $inst && [dict exists $places [$neighbour getName]] } {
            lassign [dict get $places [$neighbour getName]] x y
            set sum_x [expr { $sum_x + $x }]
            set sum_y [expr { $sum_y + $y }]
            incr count
          }
        }
      }
    }
    if { $count } {
      dict set places [$inst getName] [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    }
  }
}

# clock leaves and scan chains of the frozen top
proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# the port behind a flop's clock, and whether a clock gate lies on the way
proc clock_source { inst } {
  set net [[$inst findITerm CLK] getNet]
  set gated 0
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    set bterms [$net getBTerms]
    if { [llength $bterms] } {
      return [list [[lindex $bterms 0] getName] $gated]
    }
    set driver [driver_iterm $net]
    if { $driver == "NULL" } {
      break
    }
    set source [$driver getInst]
    if { [string match ICG* [[$source getMaster] getName]] } {
      set gated 1
      set input [$source findITerm CLK]
    } else {
      set input [$source findITerm A]
    }
    if { $input == "NULL" } {
      break
    }
    set net [$input getNet]
  }
  error "eco: no clock port found behind [$inst getName]"
}

# the scan flop that a net's scan path reaches, through buffers and inverters, or a port or a
# tile pin that ends the chain
proc scan_successor { net } {
  set front [list $net]
  for { set depth 0 } { $depth < 24 && [llength $front] } { incr depth } {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if { $pin == "SI" && [string match SDF* [[$inst getMaster] getName]] } {
          return [list flop $inst]
        }
        if { [[$inst getMaster] isBlock] && [string match scan_in* $pin] } {
          return [list tile $inst]
        }
      }
      foreach bterm [$current getBTerms] {
        if { [string match scan_out* [$bterm getName]] } {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master] } {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  return [list none {}]
}

# the top's own chains, walked from each scan input to a scan output
set chain_of [dict create]
set chain_length [dict create]
foreach bterm [$block getBTerms] {
  if { ![string match scan_in* [$bterm getName]] } {
    continue
  }
  set chain [$bterm getName]
  set flops {}
  set net [$bterm getNet]
  while { 1 } {
    lassign [scan_successor $net] kind target
    if { $kind != "flop" } {
      break
    }
    lappend flops $target
    set net [[$target findITerm QN] getNet]
    if { [llength $flops] > 2000 } {
      error "eco: chain $chain does not end"
    }
  }
  if { $kind != "port" } {
    if { $kind != "tile" } {
      puts "eco: chain $chain ends after [llength $flops] flops at $kind $target"
    }
    continue
  }
  dict set chain_length $chain [llength $flops]
  foreach flop $flops {
    dict set chain_of [$flop getName] $chain
  }
}
puts "eco: [dict size $chain_length] chains of the top, [dict size $chain_of] flops on them"

# Each new flop takes the clock leaf, the scan enable and the chain place of the nearest frozen
# flop that the ungated clk_core tree clocks, on a chain of the top that stays within 600 flops.
# A leaf takes at most four new flops, so that its delay and slew move little for the frozen
# flops on it.
set hosts {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $new_flops $inst] >= 0 || ![dict exists $chain_of [$inst getName]] } {
    continue
  }
  lassign [clock_source $inst] port gated
  if { $port == "clk_core" && !$gated } {
    lappend hosts $inst [centre $inst]
  }
}
if { ![llength $hosts] } {
  error "eco: no flop of the top sits on an ungated clk_core leaf"
}
set chain_limit 600
set leaf_limit 4
set leaf_load [dict create]
foreach flop $new_flops {
  lassign [dict get $places [$flop getName]] x y
  set best ""
  set best_distance 1e30
  foreach {host point} $hosts {
    if { [dict get $chain_length [dict get $chain_of [$host getName]]] >= $chain_limit } {
      continue
    }
    set leaf [[$host findITerm CLK] getNet]
    if { [dict exists $leaf_load [$leaf getName]] && [dict get $leaf_load [$leaf getName]] >= $leaf_limit } {
      continue
    }
    lassign $point host_x host_y
    set distance [expr { abs($host_x - $x) + abs($host_y - $y) }]
    if { $distance < $best_distance } {
      set best $host
      set best_distance $distance
    }
  }
  if { $best == "" } {
    error "eco: every chain of the top is full"
  }
  set chain [dict get $chain_of [$best getName]]
  dict incr chain_length $chain
  dict incr leaf_load [[[$best findITerm CLK] getNet] getName]

  set clock [pin_net $best CLK]
  set enable [pin_net $best SE]
  set scan_in [$best findITerm SI]
  set previous [$scan_in getNet]
  join_net [$flop findITerm CLK] $clock
  join_net [$flop findITerm SE] $enable
  join_net [$flop findITerm SI] $previous
  leave_net $scan_in
  join_net $scan_in [pin_net $flop QN]
  foreach net [list $clock $enable $previous] {
    dict set touched [$net getName] 1
  }
  puts [format "eco: %s on %s before %s, %.1f um away, clock %s" [$flop getName] $chain [$best getName] \
    [expr { $best_distance / $dbu }] [$clock getName]]
}
dict for {chain length} $chain_length {
  if { $length > $chain_limit } {
    error "eco: chain $chain holds $length flops"
  }
}

# supplies
global_connect

# Legalize the new cells into free sites near their targets, every frozen cell locked.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $places [$inst getName]] } {
    lassign [dict get $places [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr { int($x - [$master getWidth] / 2.0) }] [expr { int($y - [$master getHeight] / 2.0) }]
    $inst setPlacementStatus PLACED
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

# repair of the new nets only
# Frozen cells and the frozen nets that the ECO leaves alone are kept out of repair.
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { [dict exists $start_nets [$net getName]] && ![dict exists $touched [$net getName]] } {
    $net setDoNotTouch 1
  }
}

source $::env(FASTROUTE_TCL)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}[env_var_or_empty ECO_HOLD_REPAIR_OPTIONS] -verbose

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst $kept_cells {
  $inst setDoNotTouch 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}

set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM} } {
    lappend locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}
check_placement -verbose

# frozen cells must not have moved, changed size or gone
set moved 0
set resized 0
foreach {name start} $start_cells {
  set inst [$block findInst $name]
  lassign $start master location orient
  if { $inst == "NULL" } {
    if { ![string match FILLER* $master] && ![string match DECAP* $master] } {
      error "eco: frozen cell $name was removed"
    }
    continue
  }
  if { [[$inst getMaster] getName] != $master } {
    incr resized
  }
  if { [$inst getLocation] != $location || [$inst getOrient] != $orient } {
    incr moved
  }
}
if { $moved || $resized } {
  error "eco: $moved frozen cells moved and $resized resized"
}

# wires of every net that the ECO made or whose pins changed
set added 0
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] } {
    incr added
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL" } {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
set rerouted 0
set made 0
dict for {name unused} $touched {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    continue
  }
  if { [dict exists $start_nets $name] } {
    incr rerouted
  } else {
    incr made
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $added cells added, $made nets made, $rerouted frozen nets to route again"

global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/limit_monitor_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1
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
  write_db $results/eco_failed.odb
  error "eco: $markers routing and $antennas antenna violations remain, see $drc_report"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# timing on the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_1_fill.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/6_1_fill.spef
}
foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    set worst [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay $delay -scenes $corner] \
      { get_property $path slack }]]
    puts [format "eco after, %s: worst %s slack %.1f ps" $corner [dict get {max setup min hold} $delay] $worst]
  }
}
report_check_types -max_slew -max_capacitance -violators -digits 1
set violations [list setup [sta::endpoint_violation_count max] hold [sta::endpoint_violation_count min] \
  slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]]
puts "eco after: violations $violations"

write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
file copy -force $results/6_1_fill.sdc $results/5_route.sdc
if { [tcl::mathop::+ {*}[dict values $violations]] > 0 } {
  error "eco: timing and limit violations remain"
}
