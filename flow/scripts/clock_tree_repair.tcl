set block [ord::get_db_block]

proc is_buffer { inst } {
  return [get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer]
}

# a register, which clock gates, whose outputs are clocks, are not
proc is_register { inst } {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master isBlock] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK" } {
      return 0
    }
  }
  return 1
}

# leaf nets of a clock's tree: reached from the root through buffers only, so that none lies
# behind a clock gate, and driving register clock pins alone
proc register_leaves { net } {
  set leaves {}
  set nets [list $net]
  while { [llength $nets] } {
    set next {}
    foreach net $nets {
      set registers 0
      set others 0
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [is_register $inst] } {
          incr registers
        } else {
          incr others
        }
        if { [is_buffer $inst] } {
          foreach out [$inst getITerms] {
            if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
              lappend next [$out getNet]
            }
          }
        }
      }
      if { $registers && !$others } {
        lappend leaves $net
      }
    }
    set nets $next
  }
  return $leaves
}

# places of pins and drivers
proc center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc driver_location { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [center [[$iterm getInst] getBBox]]
    }
  }
  return ""
}

# clock arrival at a pin at the slow corner, midway between early and late
proc slow_arrival { pin clock_name } {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if { [regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  return ""
}

# Memories back on the tree: each memory gets a buffer of its own beside its clock pins, driven
# from the net that feeds the register leaf nearest to it, so that the memory is clocked with the
# registers. Hung on a leaf itself, a memory slowed that leaf's registers by 70 ps; its clock
# pins load a buffer with some 25 fF each, so the buffer stands at the pins and its size is
# chosen, from MEMORY_CLOCK_BUFFERS, for the arrival nearest to that of the leaf's registers.
set memories {}
set memory_index 0
foreach pin $::detached_clock_pins {
  lassign $pin inst_name mterm_name clock_name
  set iterm [[$block findInst $inst_name] findITerm $mterm_name]
  if { [dict exists $memories "$inst_name $clock_name"] } {
    $iterm connect [[[dict get $memories "$inst_name $clock_name" buffer] findITerm Y] getNet]
    continue
  }
  set port [lindex [get_property [get_clocks $clock_name] sources] 0]
  set root [[$block findBTerm [get_full_name $port]] getNet]
  if { ![info exists leaves($clock_name)] } {
    set leaves($clock_name) [register_leaves $root]
  }
  lassign [center [$iterm getBBox]] x y
  set best "NULL"
  set best_distance 0
  foreach net $leaves($clock_name) {
    lassign [driver_location $net] dx dy
    set distance [expr { abs($dx - $x) + abs($dy - $y) }]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    error "no register leaf of $clock_name for $inst_name/$mterm_name"
  }

  # the nearest leaf's buffer and the net that feeds it
  set leaf_buffer "NULL"
  foreach leaf_iterm [$best getITerms] {
    if { [$leaf_iterm isOutputSignal] } {
      set leaf_buffer [$leaf_iterm getInst]
    }
  }
  set parent "NULL"
  foreach leaf_iterm [$leaf_buffer getITerms] {
    if { [$leaf_iterm isInputSignal] } {
      set parent [$leaf_iterm getNet]
    }
  }

  # a buffer of its own at the memory's clock pins
  set master [[ord::get_db] findMaster [lindex $::env(MEMORY_CLOCK_BUFFERS) 0]]
  set buffer [odb::dbInst_create $block $master "clkbuf_memory_${memory_index}_$clock_name"]
  set net [odb::dbNet_create $block "clknet_memory_${memory_index}_$clock_name"]
  $net setSigType CLOCK
  foreach buffer_iterm [$buffer getITerms] {
    if { [$buffer_iterm isInputSignal] } {
      $buffer_iterm connect $parent
    } elseif { [$buffer_iterm isOutputSignal] } {
      $buffer_iterm connect $net
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm connect $net
  dict set memories "$inst_name $clock_name" [dict create buffer $buffer leaf $best pin "$inst_name/$mterm_name" \
    distance $best_distance]
  incr memory_index
}
global_connect

# each memory's buffer sized for the arrival of its leaf's registers
estimate_parasitics -placement
dict for {key memory} $memories {
  lassign $key inst_name clock_name
  set buffer [dict get $memory buffer]
  set times {}
  foreach leaf_iterm [[dict get $memory leaf] getITerms] {
    if { [$leaf_iterm isInputSignal] } {
      set time [slow_arrival "[[$leaf_iterm getInst] getName]/[[$leaf_iterm getMTerm] getName]" $clock_name]
      if { $time != "" } {
        lappend times $time
      }
    }
  }
  set target [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  set best_master ""
  set best_gap 0
  foreach name $::env(MEMORY_CLOCK_BUFFERS) {
    $buffer swapMaster [[ord::get_db] findMaster $name]
    set gap [expr { [slow_arrival [dict get $memory pin] $clock_name] - $target }]
    if { $best_master == "" || abs($gap) < abs($best_gap) } {
      set best_master $name
      set best_gap $gap
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best_master]
  puts [format "Clock pins of %s on %s (%s), fed with %s %.1f um away, %+.1f ps from its registers." $inst_name \
    [$buffer getName] $best_master [[dict get $memory leaf] getName] \
    [expr { double([dict get $memory distance]) / [$block getDbUnitsPerMicron] }] $best_gap]
}

# The tree builder gives each tile's clock pin a leaf buffer of its own but balances the tiles
# coarsely, so their pins can arrive more than 20 ps apart. Each tile's leaf buffer is sized for
# the arrival nearest to that of the latest tile, and a tile still too early gets a second buffer
# at its pin, sized with the first.
set tile_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [$master getName] in $::env(MEMORY_CELLS) } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "CLOCK" || ![$iterm isInputSignal] } {
      continue
    }
    set leaf "NULL"
    set sinks 0
    foreach net_iterm [$net getITerms] {
      if { [$net_iterm isOutputSignal] } {
        set leaf [$net_iterm getInst]
      } else {
        incr sinks
      }
    }
    if { $leaf == "NULL" || $sinks != 1 || ![is_buffer $leaf] } {
      error "the clock pin [$inst getName]/[[$iterm getMTerm] getName] has no leaf buffer of its own"
    }
    lappend tile_pins [dict create pin "[$inst getName]/[[$iterm getMTerm] getName]" iterm $iterm \
      leaf $leaf clock [get_name [lindex [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] clocks] 0]]]
  }
}

proc tile_arrivals { tile_pins } {
  estimate_parasitics -placement
  return [lmap tile $tile_pins { slow_arrival [dict get $tile pin] [dict get $tile clock] }]
}

if { [llength $tile_pins] } {
  set buffers $::env(TILE_CLOCK_BUFFERS)
  set tolerance $::env(TILE_CLOCK_TOLERANCE)
  set arrivals [tile_arrivals $tile_pins]
  set target [tcl::mathfunc::max {*}$arrivals]
  puts [format "Tile clock pins before balancing: %s ps, spread %.1f ps." \
    [join [lmap time $arrivals { format %.1f $time }] " "] [expr { $target - [tcl::mathfunc::min {*}$arrivals] }]]
  set tile_index 0
  foreach tile $tile_pins arrival $arrivals {
    if { $arrival >= $target - $tolerance } {
      continue
    }
    set leaf [dict get $tile leaf]
    set stages [list $leaf]
    set best_gap [expr { $arrival - $target }]
    set best_masters [list [[$leaf getMaster] getName]]
    foreach master $buffers {
      $leaf swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set gap [expr { [slow_arrival [dict get $tile pin] [dict get $tile clock]] - $target }]
      if { abs($gap) < abs($best_gap) } {
        set best_gap $gap
        set best_masters [list $master]
      }
    }

    # a second buffer at the pin, driven by the leaf buffer
    if { $best_gap < -$tolerance } {
      set iterm [dict get $tile iterm]
      set leaf_net [$iterm getNet]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $buffers 0]] \
        "clkbuf_tile_${tile_index}_[dict get $tile clock]"]
      set net [odb::dbNet_create $block "clknet_tile_${tile_index}_[dict get $tile clock]"]
      $net setSigType CLOCK
      foreach buffer_iterm [$buffer getITerms] {
        if { [$buffer_iterm isInputSignal] } {
          $buffer_iterm connect $leaf_net
        } elseif { [$buffer_iterm isOutputSignal] } {
          $buffer_iterm connect $net
        }
      }
      $iterm connect $net
      lassign [center [$iterm getBBox]] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      global_connect
      lappend stages $buffer
      foreach leaf_master $buffers {
        $leaf swapMaster [[ord::get_db] findMaster $leaf_master]
        foreach pin_master $buffers {
          $buffer swapMaster [[ord::get_db] findMaster $pin_master]
          estimate_parasitics -placement
          set gap [expr { [slow_arrival [dict get $tile pin] [dict get $tile clock]] - $target }]
          if { [llength $best_masters] == 1 || abs($gap) < abs($best_gap) } {
            set best_gap $gap
            set best_masters [list $leaf_master $pin_master]
          }
        }
      }
      incr tile_index
    }
    foreach stage $stages master $best_masters {
      $stage swapMaster [[ord::get_db] findMaster $master]
    }
    puts [format "Clock pin %s: %s, %+.1f ps from the latest tile." [dict get $tile pin] \
      [join $best_masters " and "] $best_gap]
  }
  set arrivals [tile_arrivals $tile_pins]
  puts [format "Tile clock pins after balancing: %s ps, spread %.1f ps." \
    [join [lmap time $arrivals { format %.1f $time }] " "] \
    [expr { [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] }]]
}

# scan chains by clock leaf, before hold repair sees their links
source [file join $::env(FLOW_SCRIPTS_DIR) scan_order.tcl]

# Port budgets follow the tree: the constraints, read again with the tree built, count port
# delays from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup at both corners, and hold with a margin unless the level repairs hold at global route alone
if { [env_var_equals CTS_HOLD_REPAIR 0] } {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
} else {
  repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
detailed_placement
check_placement -verbose

# the tree as repaired
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -setup -include_internal_latency -digits 1
report_clock_skew -hold -include_internal_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
