# copy of the routed release
source $::env(SCRIPTS_DIR)/load.tcl
load_design start.odb start.sdc
set block [ord::get_db_block]
set spare_units [$block getDbUnitsPerMicron]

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

proc cell_list {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

proc net_list {} {
  set nets [dict create]
  foreach net [$::block getNets] {
    if { ![$net isSpecial] } {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return $nets
}

# added, removed, resized and moved cells against a list taken before
proc cell_changes { before } {
  set after [cell_list]
  set changes {added {} removed {} resized {} moved {}}
  dict for {name now} $after {
    if { ![dict exists $before $name] } {
      dict lappend changes added $name
    } elseif { [lindex [dict get $before $name] 0] != [lindex $now 0] } {
      dict lappend changes resized $name
    } elseif { [dict get $before $name] != $now } {
      dict lappend changes moved $name
    }
  }
  dict for {name was} $before {
    if { ![dict exists $after $name] } {
      dict lappend changes removed $name
    }
  }
  return $changes
}

proc refuse_cell_changes { before when } {
  set changes [cell_changes $before]
  set found 0
  dict for {kind names} $changes {
    if { [llength $names] } {
      puts "spare_eco: $when, [llength $names] cells $kind: [lrange $names 0 9]"
      incr found [llength $names]
    }
  }
  if { $found } {
    error "spare_eco: $when, $found cells were added, removed, resized or moved; a metal-only change may only rewire"
  }
}

set spare_cells_before [cell_list]
set spare_nets_before [net_list]

# spare clusters: instances spare_NN_ROLE, each cluster at the mean of its cells' centres
set spare_roles {nand2 nor2 inv0 inv1 buf xor2 aoi21 oai21 flop0 flop1 tiehi tielo}
set spare_points [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^spare_([0-9]+)_([a-z0-9]+)$} [$inst getName] -> cluster role] && $role in $spare_roles } {
    set box [$inst getBBox]
    dict lappend spare_points $cluster [list [$box xCenter] [$box yCenter]]
  }
}
set spare_clusters [dict create]
dict for {cluster points} $spare_points {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  dict set spare_clusters $cluster [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]
}
puts "spare_eco: [dict size $spare_clusters] spare clusters"
set spare_used {}

# Where each net that the rewire file uses comes from, so that the change can be made again on a
# netlist without the layout's net names. The moves of existing pins are kept in order.
set spare_origins [dict create]
set spare_moves {}
proc note_origin { net origin } {
  if { ![dict exists $::spare_origins [$net getName]] } {
    dict set ::spare_origins [$net getName] $origin
  }
  return $net
}

proc as_inst { inst } {
  if { [string match {_*_p_odb__dbInst} $inst] } {
    return $inst
  }
  set found [$::block findInst $inst]
  if { $found == "NULL" } {
    error "spare_eco: no instance $inst"
  }
  return $found
}

proc as_net { net } {
  if { [string match {_*_p_odb__dbNet} $net] } {
    return $net
  }
  set found [$::block findNet $net]
  if { $found == "NULL" } {
    error "spare_eco: no net $net"
  }
  return $found
}

proc tie_net { net } {
  return [expr { $net != "NULL" && [regexp {^spare_[0-9]+_(low|high)$} [$net getName]] }]
}

# A spare is free while every data input sits on a tie net and a gate's output is open; a flop's
# clock, scan enable and scan input are wired from the start.
proc spare_free { inst } {
  if { [lsearch -exact $::spare_used [$inst getName]] >= 0 } {
    return 0
  }
  set flop [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$mterm getName]
    set net [$iterm getNet]
    if { [$mterm getIoType] == "INPUT" } {
      if { (!$flop || $pin == "D") && ![tie_net $net] } {
        return 0
      }
    } elseif { !$flop && $net != "NULL" } {
      return 0
    }
  }
  return 1
}

# Spare gates and ties are dont_touch, which refuses any change of their pins: the flag is lifted
# for the one edit and set again.
proc with_touch { objects script } {
  set held {}
  foreach object $objects {
    if { [$object isDoNotTouch] } {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  set status [catch { uplevel 1 $script } result]
  foreach object $held {
    $object setDoNotTouch 1
  }
  if { $status } {
    error $result
  }
  return $result
}

proc move_pin { iterm net } {
  set old [$iterm getNet]
  set objects [list [$iterm getInst] $net]
  if { $old != "NULL" } {
    lappend objects $old
  }
  with_touch $objects {
    if { $old != "NULL" } {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

proc input_pin { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    error "spare_eco: [$inst getName] has no pin $pin"
  }
  if { [[$iterm getMTerm] getIoType] != "INPUT" } {
    error "spare_eco: [$inst getName]/$pin is not an input"
  }
  return $iterm
}

proc output_pin { inst } {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getIoType] == "OUTPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend outputs $iterm
    }
  }
  if { [llength $outputs] != 1 } {
    error "spare_eco: [$inst getName] has [llength $outputs] outputs"
  }
  return [lindex $outputs 0]
}

# the procs of a rewire file
proc spare_take { role near } {
  if { [dict exists {inv {} flop {}} $role] } {
    set kinds [dict get {inv {inv0 inv1} flop {flop0 flop1}} $role]
  } elseif { $role in {nand2 nor2 buf xor2 aoi21 oai21 inv0 inv1 flop0 flop1} } {
    set kinds [list $role]
  } else {
    error "spare_eco: no spare role $role"
  }
  set box [[as_inst $near] getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set order {}
  dict for {cluster centre} $::spare_clusters {
    lassign $centre cx cy
    lappend order [list [expr { abs($cx - $x) + abs($cy - $y) }] $cluster]
  }
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry distance cluster
    foreach kind $kinds {
      set inst [$::block findInst spare_${cluster}_$kind]
      if { $inst != "NULL" && [spare_free $inst] } {
        lappend ::spare_used [$inst getName]
        puts [format "spare_eco: %s for %s near %s, %.2f um from its cluster's centre" [$inst getName] $role \
          $near [expr { double($distance) / $::spare_units }]]
        return $inst
      }
    }
  }
  error "spare_eco: no free $role spare is left"
}

proc spare_input { inst pin net } {
  set inst [as_inst $inst]
  set net [as_net $net]
  if { ![regexp {^spare_[0-9]+_} [$inst getName]] } {
    error "spare_eco: [$inst getName] is not a spare cell"
  }
  set iterm [input_pin $inst $pin]
  if { ![tie_net [$iterm getNet]] } {
    error "spare_eco: [$inst getName]/$pin is not on a tie net"
  }
  move_pin $iterm $net
}

# A flop's QN already carries its scan chain link, which stays; that net is returned.
proc spare_output { inst name } {
  set inst [as_inst $inst]
  set iterm [output_pin $inst]
  if { [$iterm getNet] != "NULL" } {
    if { [[$inst getMaster] isSequential] } {
      puts "spare_eco: $name is [[$iterm getNet] getName], the scan link on [$inst getName]/[[$iterm getMTerm] getName]"
      return [note_origin [$iterm getNet] [list new [[$iterm getNet] getName]]]
    }
    error "spare_eco: [$inst getName] drives [[$iterm getNet] getName] already"
  }
  if { [$::block findNet $name] != "NULL" } {
    error "spare_eco: a net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  move_pin $iterm $net
  return [note_origin $net [list new $name]]
}

proc pin_net { inst pin } {
  set inst [as_inst $inst]
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    error "spare_eco: [$inst getName]/$pin has no net"
  }
  return [note_origin [$iterm getNet] [list pin [$inst getName] $pin]]
}

proc sink_move { inst pin net } {
  set inst [as_inst $inst]
  set net [as_net $net]
  move_pin [input_pin $inst $pin] $net
  lappend ::spare_moves [list [$inst getName] $pin [$net getName]]
}

proc anchor_net { key } {
  if { ![info exists ::anchors] } {
    set ::anchors [dict create]
    if { ![env_var_exists_and_non_empty SPARE_ECO_ANCHORS] } {
      error "spare_eco: anchor $key asked for, and SPARE_ECO_ANCHORS names no anchor file"
    }
    set file [open $::env(SPARE_ECO_ANCHORS)]
    foreach line [split [read $file] \n] {
      if { [string trim $line] == "" || [string index [string trim $line] 0] == "#" } {
        continue
      }
      # key, net and the polarity that the finder matched
      if { [llength $line] ni {2 3} } {
        error "spare_eco: anchor line not read: $line"
      }
      dict set ::anchors [lindex $line 0] [lindex $line 1]
    }
    close $file
  }
  if { ![dict exists $::anchors $key] } {
    error "spare_eco: no anchor $key in $::env(SPARE_ECO_ANCHORS)"
  }
  return [note_origin [as_net [dict get $::anchors $key]] [list anchor $key]]
}

# The incremental global router follows the edits from here on.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# the change
source $::env(SPARE_ECO_REWIRE)
refuse_cell_changes $spare_cells_before "after the rewire"

# nets whose pins changed, each with one driver; an input port drives, an output port loads
set nets_after [net_list]
dict for {name pins} $spare_nets_before {
  if { ![dict exists $nets_after $name] } {
    error "spare_eco: the rewire removed net $name"
  }
}
set touched {}
dict for {name pins} $nets_after {
  if { ![dict exists $spare_nets_before $name] || [dict get $spare_nets_before $name] != $pins } {
    lappend touched $name
  }
}
if { ![llength $touched] } {
  error "spare_eco: the rewire changes no connection"
}
foreach name $touched {
  set net [$block findNet $name]
  set drivers 0
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      incr drivers
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      incr drivers
    }
  }
  if { $drivers != 1 } {
    error "spare_eco: net $name has $drivers drivers"
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    puts "spare_eco: net $name drives nothing"
  }
}
puts "spare_eco: spares used: [lsort $spare_used]"

# wires of the changed nets, then the incremental routes
foreach name $touched {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "spare_eco: [llength $touched] nets to route again: [lsort $touched]"
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/spare_eco_drc.rpt
file delete -force $drc_report
set route_options "-verbose 1"
if { [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] } {
  set route_options $::env(DETAILED_ROUTE_ARGS)
}
detailed_route -output_drc $drc_report {*}$route_options
if { ![file exists $drc_report] } {
  error "spare_eco: the router wrote no violation report"
}
set file [open $drc_report]
set text [read $file]
close $file
set markers [regexp -all -line {^\s*violation type} $text]
if { $markers == 0 && [string trim $text] != "" } {
  error "spare_eco: $drc_report holds no violation the script can read"
}
if { ![design_is_routed] } {
  error "spare_eco: nets are left unrouted"
}
set antennas [check_antennas]
puts "spare_eco: the router left $markers violations and $antennas antenna violations"
if { $markers + $antennas > 0 } {
  write_db $::env(RESULTS_DIR)/spare_eco_failed.odb
  error "spare_eco: $markers routing and $antennas antenna violations remain, see $drc_report"
}
refuse_cell_changes $spare_cells_before "after routing"

# nets routed again
set file [open $::env(REPORTS_DIR)/spare_eco_nets.txt w]
puts $file [join [lsort $touched] \n]
close $file

# The change by origin: each used spare with the source of every pin, then the moved pins. A
# flop's clock, scan enable and scan input stand for the free-running clock, the scan enable port
# and nothing, since the scan chains are not part of a netlist before layout.
proc pin_origin { inst pin net } {
  if { [tie_net $net] } {
    return [list tie [lindex [split [$net getName] _] end]]
  }
  if { [[$inst getMaster] isSequential] && $pin in {CLK SE SI} } {
    return [dict get [list CLK [list port $::env(SPARE_CLOCK)] SE {port scan_en} SI {tie low}] $pin]
  }
  if { [dict exists $::spare_origins [$net getName]] } {
    return [dict get $::spare_origins [$net getName]]
  }
  return [list net [$net getName]]
}
set file [open $::env(REPORTS_DIR)/spare_eco_changes.txt w]
foreach name [lsort $spare_used] {
  set inst [$block findInst $name]
  puts $file [join [list cell $name [[$inst getMaster] getName]]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} && $net != "NULL" } {
      set pin [[$iterm getMTerm] getName]
      puts $file [join [list pin $name $pin {*}[pin_origin $inst $pin $net]]]
    }
  }
}
foreach move $spare_moves {
  lassign $move name pin net
  puts $file [join [list move $name $pin {*}[pin_origin [$block findInst $name] $pin [$block findNet $net]]]]
}
close $file

# the variant's database for the flow's last steps, with the release's constraints
write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach target {6_1_fill.sdc 5_route.sdc} {
  file copy -force $::env(RESULTS_DIR)/start.sdc $::env(RESULTS_DIR)/$target
}
