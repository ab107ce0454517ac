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

# Nearest neighbour first, then 2-opt. The first and last stops never move, because they sit
# beside the chain's port buffers.
proc short_path { points } {
  set count [llength $points]
  set path [list 0]
  set left {}
  for { set index 1 } { $index < $count - 1 } { incr index } {
    lappend left $index
  }
  while { [llength $left] } {
    set here [lindex $points [lindex $path end]]
    set best 0
    set best_distance -1
    set position 0
    foreach index $left {
      set gap [distance $here [lindex $points $index]]
      if { $best_distance < 0 || $gap < $best_distance } {
        set best $position
        set best_distance $gap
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
      set a [lindex $points [lindex $path [expr { $i - 1 }]]]
      set b [lindex $points [lindex $path $i]]
      for { set j [expr { $i + 1 }] } { $j < $count - 1 } { incr j } {
        set c [lindex $points [lindex $path $j]]
        set d [lindex $points [lindex $path [expr { $j + 1 }]]]
        if { [distance $a $c] + [distance $b $d] < [distance $a $b] + [distance $c $d] } {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set b [lindex $points [lindex $path $i]]
          set improved 1
        }
      }
    }
  }
  return $path
}

# flops of one leaf from an entry point, nearest first
proc order_group { flops entry pinned_first pinned_last } {
  set order {}
  if { $pinned_first != "" } {
    lappend order $pinned_first
    set entry [inst_center $pinned_first]
  }
  set left {}
  foreach inst $flops {
    if { $inst != $pinned_first && $inst != $pinned_last } {
      lappend left $inst
    }
  }
  while { [llength $left] } {
    set best 0
    set best_distance -1
    set position 0
    foreach inst $left {
      set gap [distance $entry [inst_center $inst]]
      if { $best_distance < 0 || $gap < $best_distance } {
        set best $position
        set best_distance $gap
      }
      incr position
    }
    lappend order [lindex $left $best]
    set entry [inst_center [lindex $left $best]]
    set left [lreplace $left $best $best]
  }
  if { $pinned_last != "" } {
    lappend order $pinned_last
  }
  return $order
}

# Each chain visits its clock leaves in turn, so that a link crosses leaves only where the path
# moves on to the next leaf. The chain's first flop opens the first leaf and its last flop closes
# the last one, so the port buffers and the synchronizer rule at the ends still hold. Where both
# hang on one leaf, the last flop stands alone at the end.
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
  foreach inst $chain {
    set key [clock_leaf $inst]
    if { $inst == $last } {
      set key end
    } elseif { $key == [clock_leaf $first] } {
      set key start
    }
    dict lappend groups $key $inst
  }
  set keys [concat start [lsearch -all -inline -not -regexp [dict keys $groups] {^(start|end)$}] end]
  set points {}
  foreach key $keys {
    set x 0
    set y 0
    foreach inst [dict get $groups $key] {
      lassign [inst_center $inst] dx dy
      incr x $dx
      incr y $dy
    }
    set size [llength [dict get $groups $key]]
    lappend points [list [expr { $x / $size }] [expr { $y / $size }]]
  }

  set order {}
  set entry [inst_center $first]
  foreach position [short_path $points] {
    set key [lindex $keys $position]
    set flops [dict get $groups $key]
    set pinned_first [expr { $key == "start" ? $first : "" }]
    set pinned_last [expr { $key == "end" ? $last : "" }]
    set order [concat $order [order_group $flops $entry $pinned_first $pinned_last]]
    set entry [inst_center [lindex $order end]]
  }
  if { [llength $order] != [llength $chain] || [lsort $order] != [lsort $chain] } {
    error "scan chain $index lost flops in its new order"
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
