source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# nets that the flow keeps from repair take a change only with the flag cleared
proc move_iterm { iterm net } {
  set old [$iterm getNet]
  if { $old != "NULL" } {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  if { $net != "NULL" } {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
  }
}

proc move_bterm { bterm net } {
  set old [$bterm getNet]
  set kept [$old isDoNotTouch]
  $old setDoNotTouch 0
  $bterm disconnect
  $old setDoNotTouch $kept
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $bterm connect $net
  $net setDoNotTouch $kept
}

# A clock gate between a clock port and every load of its net, so that no leaf of the tree is
# left ungated. Its enables are left unconnected, since the ECO reads only the tree's structure.
if { [info exists ::env(DAMAGE_ROOT_CLOCK_GATE)] } {
  set port [$block findBTerm $::env(DAMAGE_ROOT_CLOCK_GATE)]
  set root [$port getNet]
  set loads [$root getITerms]
  set gate [odb::dbInst_create $block [$db findMaster ICGx1_ASAP7_75t_R] damage_root_clock_gate]
  set gated [odb::dbNet_create $block damage_root_clock_gated]
  $gated setSigType CLOCK
  foreach iterm $loads {
    move_iterm $iterm $gated
  }
  move_iterm [$gate findITerm CLK] $root
  move_iterm [$gate findITerm GCLK] $gated
  set location [[[lindex $loads 0] getInst] getLocation]
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
  puts "damage: clock gate [$gate getName] between port [$port getName] and its [llength $loads] loads"
}

# the scan flop, port or tile pin that a net's scan path reaches, through buffers and inverters
proc scan_next { net } {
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
          return [list port $bterm]
        }
      }
      foreach iterm [$current getITerms] {
        if { [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]] } {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  return [list none {}]
}

# The top's own chains, those from a scan input to a scan output, are stitched again from their
# flops in order, the first to DAMAGE_FIRST_CHAIN_LENGTH and the others to DAMAGE_CHAIN_LENGTH.
# Flops left over are taken off every chain, and the inputs left over drive no flop.
if { [info exists ::env(DAMAGE_CHAIN_LENGTH)] } {
  set inputs {}
  set outputs {}
  set flops {}
  foreach name [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
    if { ![string match scan_in* $name] } {
      continue
    }
    set bterm [$block findBTerm $name]
    set chain {}
    set net [$bterm getNet]
    while { 1 } {
      lassign [scan_next $net] kind target
      if { $kind != "flop" } {
        break
      }
      lappend chain $target
      set net [[$target findITerm QN] getNet]
      if { [llength $chain] > 2000 } {
        error "damage: chain $name does not end"
      }
    }
    if { $kind == "port" } {
      lappend inputs $bterm
      lappend outputs $target
      lappend flops {*}$chain
    }
  }
  puts "damage: [llength $inputs] chains of the top with [llength $flops] flops"

  foreach flop $flops {
    move_iterm [$flop findITerm SI] NULL
  }
  set size $::env(DAMAGE_FIRST_CHAIN_LENGTH)
  set next 0
  foreach input $inputs output $outputs {
    if { $next + $size > [llength $flops] } {
      break
    }
    set net [$input getNet]
    foreach flop [lrange $flops $next [expr { $next + $size - 1 }]] {
      move_iterm [$flop findITerm SI] $net
      set net [[$flop findITerm QN] getNet]
    }
    move_bterm $output $net
    puts "damage: chain [$input getName] to [$output getName] stitched with $size flops"
    incr next $size
    set size $::env(DAMAGE_CHAIN_LENGTH)
  }
  puts "damage: [expr { [llength $flops] - $next }] flops left off the chains"
}

# A placed frozen cell given the SUGGESTED status, which the ECO's legalization does not lock,
# and moved one site onto the cell that abuts it on the right. With the PLACED status the ECO
# locks the cell, and the overlap stops its placement check instead.
if { [info exists ::env(DAMAGE_OVERLAP)] } {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set starts [dict create]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] != "CORE" || [$inst getPlacementStatus] != "PLACED" || [$inst isDoNotTouch] } {
      continue
    }
    if { [regexp {^(FILLER|DECAP|TAP)} [$master getName]] } {
      continue
    }
    set box [$inst getBBox]
    dict set starts "[$box yMin] [$box xMin]" $inst
    lappend cells $inst
  }
  set moved "NULL"
  foreach inst $cells {
    set box [$inst getBBox]
    if { [dict exists $starts "[$box yMin] [$box xMax]"] } {
      set moved $inst
      set neighbour [dict get $starts "[$box yMin] [$box xMax]"]
      break
    }
  }
  if { $moved == "NULL" } {
    error "damage: no placed cell abuts another"
  }
  lassign [$moved getLocation] x y
  $moved setPlacementStatus SUGGESTED
  $moved setLocation [expr { $x + $site_width }] $y
  puts "damage: [$moved getName] ([[$moved getMaster] getName]) moved one site onto [$neighbour getName],\
    status [$moved getPlacementStatus]"
}

write_db $::env(RESULTS_DIR)/6_final.odb
