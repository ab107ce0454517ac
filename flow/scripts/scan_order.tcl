set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# a combinational cell with one input and one output, a buffer or an inverter
proc is_repeater { inst } {
  set master [$inst getMaster]
  if { [$master isSequential] || [$master isBlock] } {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      incr inputs
    } elseif { [$iterm isOutputSignal] } {
      incr outputs
    }
  }
  return [expr { $inputs == 1 && $outputs == 1 }]
}

proc repeater_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
}

proc is_scan_flop { inst } {
  return [string match SDF* [[$inst getMaster] getName]]
}

# the scan flop or input port behind a net, through the buffers that placement put on it
proc scan_source { net } {
  set start [$net getName]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list port $bterm]
      }
    }
    set driver [driver_iterm $net]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [is_scan_flop $inst] && [[$driver getMTerm] getName] == "QN" } {
      return [list flop $inst]
    }
    if { ![is_repeater $inst] } {
      break
    }
    set net [[repeater_input $inst] getNet]
    if { $net == "NULL" } {
      break
    }
  }
  error "no scan flop or scan input behind net $start"
}

proc port_index { bterm } {
  if { ![regexp {\[(\d+)\]$} [$bterm getName] -> index] } {
    error "scan port [$bterm getName] has no index"
  }
  return $index
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc clock_leaf { inst } {
  return [[$inst findITerm CLK] getNet]
}

# links whose two flops hang on one clock leaf, and the links' length in dbu
proc link_figures { chain } {
  set shared 0
  set length 0
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    if { [clock_leaf $from] == [clock_leaf $to] } {
      incr shared
    }
    incr length [distance [inst_center $from] [inst_center $to]]
  }
  return [list $shared $length]
}

# chains as stitched, found from each flop's scan input
set heads {}
set source_of {}
set next_of {}
foreach inst [$block getInsts] {
  if { ![is_scan_flop $inst] } {
    continue
  }
  lassign [scan_source [[$inst findITerm SI] getNet]] kind source
  dict set source_of $inst $source
  if { $kind == "port" } {
    dict set heads [port_index $source] $inst
  } elseif { [dict exists $next_of $source] } {
    error "[$source getName] feeds two scan inputs"
  } else {
    dict set next_of $source $inst
  }
}

# the flop that feeds each scan output
set tail_port {}
foreach bterm [$block getBTerms] {
  if { [string match {scan_out\[*} [$bterm getName]] && [$bterm getNet] != "NULL" } {
    if { [catch { scan_source [$bterm getNet] } found] == 0 && [lindex $found 0] == "flop" } {
      dict set tail_port [lindex $found 1] [port_index $bterm]
    }
  }
}

set chains {}
set on_chain 0
foreach index [lsort -integer [dict keys $heads]] {
  set chain [list [dict get $heads $index]]
  while { [dict exists $next_of [lindex $chain end]] } {
    lappend chain [dict get $next_of [lindex $chain end]]
    if { [llength $chain] > [dict size $source_of] } {
      error "scan chain $index runs in a loop"
    }
  }
  set tail [lindex $chain end]
  if { ![dict exists $tail_port $tail] || [dict get $tail_port $tail] != $index } {
    error "scan chain $index does not end on scan_out\[$index\]"
  }
  dict set chains $index $chain
  incr on_chain [llength $chain]
}
if { $on_chain != [dict size $source_of] } {
  error "[expr { [dict size $source_of] - $on_chain }] scan flops are on no chain from a scan input"
}

# the clock nets from the root down to a leaf, through buffers, inverters and clock gates
proc clock_path { leaf } {
  set nets {}
  set net $leaf
  while { $net != "NULL" && [llength $nets] < 64 } {
    set nets [linsert $nets 0 $net]
    if { [llength [$net getBTerms]] } {
      break
    }
    set driver [driver_iterm $net]
    if { $driver == "NULL" } {
      break
    }
    set source [$driver getInst]
    set clock_input [$source findITerm CLK]
    if { $clock_input == "NULL" && [is_repeater $source] } {
      set clock_input [repeater_input $source]
    }
    if { $clock_input == "NULL" } {
      break
    }
    set net [$clock_input getNet]
  }
  return $nets
}

# levels of the clock tree below the deepest net that two leaves share
proc divergence { path_a path_b } {
  set shared 0
  foreach a $path_a b $path_b {
    if { $a != $b } {
      break
    }
    incr shared
  }
  return [expr { max([llength $path_a], [llength $path_b]) - $shared }]
}

proc distance_costs { points } {
  set costs {}
  foreach a $points {
    lappend costs [lmap b $points { distance $a $b }]
  }
  return $costs
}

# Nearest neighbour, then 2-opt, over the stops of a cost matrix. The first stop is the start and
# the last one the end, and neither moves.
proc short_path { costs } {
  set count [llength $costs]
  set path [list 0]
  set left {}
  for { set index 1 } { $index < $count - 1 } { incr index } {
    lappend left $index
  }
  while { [llength $left] } {
    set row [lindex $costs [lindex $path end]]
    set best 0
    set best_cost -1
    set position 0
    foreach index $left {
      set cost [lindex $row $index]
      if { $best_cost < 0 || $cost < $best_cost } {
        set best $position
        set best_cost $cost
      }
      incr position
    }
    lappend path [lindex $left $best]
    set left [lreplace $left $best $best]
  }
  if { $count > 1 } {
    lappend path [expr { $count - 1 }]
  }

  set improved 1
  for { set pass 0 } { $improved && $pass < 50 } { incr pass } {
    set improved 0
    for { set i 1 } { $i < $count - 2 } { incr i } {
      set a [lindex $path [expr { $i - 1 }]]
      set b [lindex $path $i]
      for { set j [expr { $i + 1 }] } { $j < $count - 1 } { incr j } {
        set c [lindex $path $j]
        set d [lindex $path [expr { $j + 1 }]]
        set old [expr { [lindex $costs $a $b] + [lindex $costs $c $d] }]
        set new [expr { [lindex $costs $a $c] + [lindex $costs $b $d] }]
        if { $new < $old } {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set b [lindex $path $i]
          set improved 1
        }
      }
    }
  }
  return $path
}

proc centroid { flops } {
  set x 0
  set y 0
  foreach inst $flops {
    lassign [inst_center $inst] dx dy
    incr x $dx
    incr y $dy
  }
  return [list [expr { $x / [llength $flops] }] [expr { $y / [llength $flops] }]]
}

# flops of one leaf on a short path from the entry point, or the chain's first flop, towards the
# exit point, or the chain's last flop
proc order_group { flops entry exit first last } {
  set stops {}
  set points {}
  if { $first != "" } {
    lappend stops $first
    lappend points [inst_center $first]
  } else {
    lappend stops ""
    lappend points $entry
  }
  foreach inst $flops {
    if { $inst != $first && $inst != $last } {
      lappend stops $inst
      lappend points [inst_center $inst]
    }
  }
  if { $last != "" } {
    lappend stops $last
    lappend points [inst_center $last]
  } else {
    lappend stops ""
    lappend points $exit
  }
  set order {}
  foreach position [short_path [distance_costs $points]] {
    if { [lindex $stops $position] != "" } {
      lappend order [lindex $stops $position]
    }
  }
  return $order
}

# Each chain visits its clock leaves in turn, so that a link crosses leaves only where the chain
# moves on to the next leaf. The chain's first flop opens the first leaf and its last flop closes
# the last one, so the port buffers and the synchronizer rule at the ends still hold. Where both
# hang on one leaf, the last flop stands alone at the end.
array set leaf_paths {}
set shared_before 0
set shared_after 0
set length_before 0
set length_after 0
set links 0
set orders {}
dict for {index chain} $chains {
  if { [llength $chain] < 3 } {
    continue
  }
  set first [lindex $chain 0]
  set last [lindex $chain end]
  set groups [dict create start {}]
  set group_leaf [dict create start [clock_leaf $first] end [clock_leaf $last]]
  foreach inst $chain {
    set leaf [clock_leaf $inst]
    if { ![info exists leaf_paths($leaf)] } {
      set leaf_paths($leaf) [clock_path $leaf]
    }
    set key $leaf
    if { $inst == $last } {
      set key end
    } elseif { $key == [clock_leaf $first] } {
      set key start
    } else {
      dict set group_leaf $key $leaf
    }
    dict lappend groups $key $inst
  }
  set keys [concat start [lsearch -all -inline -not -regexp [dict keys $groups] {^(start|end)$}] end]
  set points [lmap key $keys { centroid [dict get $groups $key] }]

  # The leaves are visited on a short path in which a step between leaves that part higher in the
  # tree than their parent costs as much as 5 um of wire for each level. Leaves of one parent share
  # most of their clock path, and a link between them rarely needs hold repair, while a link
  # between far branches sees their full skew and variation.
  set branch_cost [expr { 5 * $dbu }]
  set costs {}
  foreach a $keys point_a $points {
    set row {}
    foreach b $keys point_b $points {
      set levels [divergence $leaf_paths([dict get $group_leaf $a]) $leaf_paths([dict get $group_leaf $b])]
      lappend row [expr { [distance $point_a $point_b] + max(0, $levels - 1) * $branch_cost }]
    }
    lappend costs $row
  }

  set order {}
  set entry [inst_center $first]
  set path [short_path $costs]
  foreach position $path next [lrange $path 1 end] {
    set key [lindex $keys $position]
    set exit [expr { $next == "" ? "" : [lindex $points $next] }]
    set group_first [expr { $key == "start" ? $first : "" }]
    set group_last [expr { $key == "end" ? $last : "" }]
    set order [concat $order [order_group [dict get $groups $key] $entry $exit $group_first $group_last]]
    set entry [inst_center [lindex $order end]]
  }
  if { [llength $order] != [llength $chain] || [lsort $order] != [lsort $chain] } {
    error "scan chain $index lost flops in its new order"
  }
  if { [lindex $order 0] != $first || [lindex $order end] != $last } {
    error "scan chain $index changed its ends"
  }
  if { [llength $order] > 600 } {
    error "scan chain $index has [llength $order] flops, more than 600"
  }

  lassign [link_figures $chain] shared length
  incr shared_before $shared
  incr length_before $length
  lassign [link_figures $order] shared length
  incr shared_after $shared
  incr length_after $length
  incr links [expr { [llength $chain] - 1 }]
  puts [format "Scan chain %s: %d flops on %d clock leaves, %d links on one leaf." $index [llength $order] \
    [expr { [llength $keys] - 1 }] $shared]
  dict set orders $index $order
}

# Links that change are wired straight from the flop's output; the buffers that fed the old
# link's scan input are removed once they drive nothing.
set loose {}
dict for {index order} $orders {
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    if { [dict get $source_of $to] == $from } {
      continue
    }
    set scan_input [$to findITerm SI]
    lappend loose [[$scan_input getNet] getName]
    $scan_input disconnect
    $scan_input connect [[$from findITerm QN] getNet]
  }
}
set removed 0
while { [llength $loose] } {
  set net [$block findNet [lindex $loose end]]
  set loose [lrange $loose 0 end-1]
  if { $net == "NULL" || [llength [$net getBTerms]] } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  set driver [driver_iterm $net]
  if { $loads || $driver == "NULL" || ![is_repeater [$driver getInst]] } {
    continue
  }
  set inst [$driver getInst]
  set input [[repeater_input $inst] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if { $input != "NULL" } {
    lappend loose [$input getName]
  }
}

puts [format "Scan links on one clock leaf: %d of %d before, %d after. Links %.0f um long before, %.0f um after.\
  %d buffers of old links removed." $shared_before $links $shared_after [expr { double($length_before) / $dbu }] \
  [expr { double($length_after) / $dbu }] $removed]
