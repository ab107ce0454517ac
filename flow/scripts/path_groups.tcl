# Worst setup path of every endpoint, sorted into groups by the units at its ends.
# A group's slack and failing ends count each endpoint once, under the group of its worst path.
# Sourced by level_groups.tcl.

proc pin_instance { name } {
  set slash [string last / $name]
  if { $slash < 0 } {
    return ""
  }
  return [string range $name 0 [expr { $slash - 1 }]]
}

# the unit of a pin: a port, a tile copy (u_laneN), a memory, or the top's own unit before the
# first dot of the register name; gates that synthesis flattened have no unit
proc pin_unit { name } {
  if { [string first / $name] < 0 } {
    return port
  }
  if { [regexp {^(u_lane[0-9])/} $name -> tile] } {
    return $tile
  }
  if { [regexp {^(u_coef_[a-z0-9]+|u_capture_code|u_capture_obs)[./]u_macro/} $name -> memory] } {
    return memory
  }
  if { [regexp {^(u_[a-z0-9_]+)\.} $name -> unit] } {
    return $unit
  }
  return ""
}

proc port_group { port } {
  foreach { pattern group } {
    smp_* "samples in (320 ps)"
    thru_in_* "pass-through in (440 ps)"
    thru_out_* "pass-through out (440 ps)"
    dac_* "DAC codes out (360 ps)"
    obs_* "observation in (400 ps)"
    reg_* "register port (1.8 ns)"
    scan_* "scan ports"
    rst_* "resets"
    chain_in_ps* "chain in, multiply-add"
    chain_out_ps* "chain out"
    lane_state* "block state in"
    lane_coef_data* "coefficient word in"
    lane_* "other lane ports"
  } {
    if { [string match $pattern $port] } {
      return $group
    }
  }
  return "other ports"
}

# $start and $end are the path's first and last pins, $leave the pin where it leaves its start
# instance (a tile's output pin when the tile is a timing view)
proc path_group { start end leave clocks } {
  if { "clk_reg" in $clocks } {
    return "register clock and crossings"
  }
  set from [pin_unit $start]
  set to [pin_unit $end]
  if { $from eq "port" } {
    return [port_group $start]
  }
  if { $to eq "port" } {
    return [port_group $end]
  }

  # tile views at the top: the pin names tell the interface
  if { [string match u_lane* $from] && [regexp {^u_lane[0-9]/chain_out_ps} $leave] } {
    return "chain, tile to tile and through the hop"
  }
  if { [string match u_lane* $to] && [regexp {^u_lane[0-9]/chain_in_ps} $end] } {
    return "chain, tile to tile and through the hop"
  }

  if { $from eq "memory" } {
    return "SRAM read"
  }
  if { $to eq "memory" } {
    return "SRAM address and write"
  }
  if { [string match u_lane* $from] && [string match u_lane* $to] } {
    if { $from eq $to } {
      regexp {^u_lane[0-9]/(u_[a-z_]+)\.} $end -> unit
      return "inside the tile, [expr { [info exists unit] ? $unit : {other} }]"
    }
    return "chain, tile to tile and through the hop"
  }
  if { $from eq "u_hop" || $to eq "u_hop" } {
    return "chain, tile to tile and through the hop"
  }
  if { [string match u_lane* $from] } {
    if { $to eq "u_block_state" } {
      return "chain, lane 7 into the block state"
    }
    return "tile to top"
  }
  if { [string match u_lane* $to] } {
    if { $from eq "u_block_state" } {
      return "block state broadcast to the tiles"
    }
    return "top to tile"
  }
  if { $from eq "u_block_state" && $to eq "u_block_state" } {
    if { [regexp {\.(state\[0\]|decayed)} $end] } {
      return "block state recurrence"
    }
    return "block state, look-ahead and broadcast"
  }
  if { $from eq "u_lms" || $to eq "u_lms" } {
    return "LMS unit"
  }
  if { [string match oic_tile* $::path_level] } {
    return "inside the tile, [expr { $to eq {} ? {other} : $to }]"
  }
  return "top, [expr { $to eq {} ? {other} : $to }]"
}

# the stages of a path: clock to output, gates and wires, and where it crosses a tile's edge
proc path_stages { path_end } {
  set points [get_property $path_end points]
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set crossings {}
  set previous_arrival ""
  set previous_scope ""
  set types {}
  foreach point $points {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set arrival [get_property $point arrival]
    set scope [expr { [regexp {^(u_lane[0-9])/.*/} $name -> tile] ? $tile : "top" }]
    if { $previous_arrival ne "" } {
      set step [expr { $arrival - $previous_arrival }]
      set cell [get_cells -quiet -of_objects $pin]
      if { [get_property $pin direction] eq "output" && $cell ne "" && ![get_property $pin is_hierarchical] } {
        incr cells
        set cell_delay [expr { $cell_delay + $step }]
        lappend types [get_property $cell ref_name]
      } else {
        set wire_delay [expr { $wire_delay + $step }]
      }
    }
    if { $scope ne $previous_scope } {
      lappend crossings $scope
    }
    set previous_scope $scope
    set previous_arrival $arrival
  }
  set first [lindex $points 0]
  set launch [get_property $first arrival]
  set arrival [get_property [lindex $points end] arrival]
  set required [expr { $arrival + [get_property $path_end slack] }]
  set slvt [llength [lsearch -all $types *_SL]]
  return [format "launch %.1f ps, %d cells %.1f ps (%d SLVT), wires %.1f ps, arrival %.1f, required %.1f, through %s" \
    $launch $cells $cell_delay $slvt $wire_delay $arrival $required [join $crossings " > "]]
}

# $level names the report, $options go to every path search (a scene in a multi-corner session)
proc report_path_groups { level file options } {
  set ::path_level $level
  set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 1e9 -sort_by_slack {*}$options]
  if { [llength $ends] == 0 } {
    puts "FAIL path groups of $level: no timed endpoint"
    exit 1
  }
  set groups {}
  foreach path_end $ends {
    set points [get_property $path_end points]
    set start [get_full_name [get_property [lindex $points 0] pin]]
    set leave $start
    if { [llength $points] > 1 } {
      set leave [get_full_name [get_property [lindex $points 1] pin]]
    }
    set end [get_full_name [get_property $path_end endpoint]]
    set clocks {}
    foreach property { startpoint_clock endpoint_clock } {
      set clock [get_property $path_end $property]
      if { $clock ne "" && $clock ne "NULL" } {
        lappend clocks [get_name $clock]
      }
    }
    set group [path_group $start $end $leave $clocks]
    set slack [get_property $path_end slack]
    if { ![info exists worst($group)] } {
      lappend groups $group
      set worst($group) $path_end
      set worst_slack($group) $slack
      set worst_ends($group) "$start -> $end"
      set count($group) 0
      set failing($group) 0
    }
    incr count($group)
    if { $slack < 0 } {
      incr failing($group)
    }
  }

  set out [open $file w]
  puts $out "path groups of $level, [llength $ends] endpoints, setup, worst path of each endpoint"
  foreach group $groups {
    puts $out [format "group %-42s worst %8.1f ps  failing %6d of %6d ends" $group $worst_slack($group) \
      $failing($group) $count($group)]
    puts $out "    $worst_ends($group)"
    puts $out "    [path_stages $worst($group)]"
  }
  close $out

  # the worst path of each group in full, for the log
  foreach group $groups {
    puts "worst path of group $group"
    sta::report_path_end $worst($group)
  }
}
