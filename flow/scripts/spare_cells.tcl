source [file join $::env(FLOW_SCRIPTS_DIR) pins.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]

# cluster contents, lower row then upper row
# The kit has no multiplexer cell; an AO22 or AOI21 with an inverter serves a fix that needs one.
set ::cluster_rows {
  { flop0 SDFHx1 nand2 NAND2x2 aoi21 AOI21x1 inv0 INVx2 buf BUFx4 tielo TIELOx1 }
  { flop1 SDFHx1 nor2 NOR2x2 oai21 OAI21x1 xor2 XOR2x2 inv1 INVx2 tiehi TIEHIx1 }
}
set ::tied_low { nand2 {A B} aoi21 {A1 A2 B} inv0 {A} buf {A} flop0 {D} flop1 {D} }
set ::tied_high { nor2 {A B} oai21 {A1 A2 B} xor2 {A B} inv1 {A} }

proc row_width { cells } {
  set width 0
  foreach { role cell } $cells {
    incr width [[[ord::get_db] findMaster ${cell}_ASAP7_75t_L] getWidth]
  }
  return $width
}
set ::cluster_width [tcl::mathfunc::max {*}[lmap cells $::cluster_rows { row_width $cells }]]

# spans that placed cells take in each row, and row pairs stacked one on the other
set ::spans [dict create]
foreach row [$block getRows] {
  dict set ::spans [$row getName] {}
}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin] } {
      dict lappend ::spans [$row getName] [list [$box xMin] [$box xMax]]
    }
  }
}

proc row_above { block row left right } {
  set box [$row getBBox]
  foreach other [$block getRows] {
    set other_box [$other getBBox]
    if { [$other_box yMin] == [$box yMax] && [$other_box xMin] <= $left && [$other_box xMax] >= $right } {
      return $other
    }
  }
  return "NULL"
}

proc span_free { row left right } {
  global spans
  set box [$row getBBox]
  if { $left < [$box xMin] || $right > [$box xMax] } {
    return 0
  }
  foreach span [dict get $spans [$row getName]] {
    if { $left < [lindex $span 1] && $right > [lindex $span 0] } {
      return 0
    }
  }
  return 1
}

# the free place for a cluster nearest to a point: two stacked rows, one span of sites
proc cluster_place { block x y reach } {
  global cluster_width
  set best ""
  set best_distance [expr { 2.0 * $reach }]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dy [expr { abs([$box yMax] - $y) }]
    if { $dy >= $best_distance } {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set start [expr { [$box xMin] + $site_width * round(double($x - $cluster_width / 2 - [$box xMin]) / $site_width) }]
    for { set step 0 } { $step * $site_width <= $reach } { incr step } {
      set found 0
      foreach left [list [expr { $start + $step * $site_width }] [expr { $start - $step * $site_width }]] {
        set right [expr { $left + $cluster_width }]
        set distance [expr { hypot($left + $cluster_width / 2 - $x, $dy) }]
        if { $distance >= $best_distance || ![span_free $row $left $right] } {
          continue
        }
        set upper [row_above $block $row $left $right]
        if { $upper != "NULL" && [span_free $upper $left $right] } {
          set best [list $row $upper $left]
          set best_distance $distance
          set found 1
        }
      }
      if { $found } {
        break
      }
    }
  }
  return $best
}

set ::clock [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set ::scan_enable [[$block findBTerm scan_en] getNet]

proc add_cluster { block index place } {
  global cluster_rows tied_low tied_high spans clock scan_enable
  lassign $place lower upper left
  set prefix [format "spare_%02d" $index]
  set cells {}
  foreach row [list $lower $upper] contents $cluster_rows {
    set x $left
    foreach { role cell } $contents {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${cell}_ASAP7_75t_L] ${prefix}_$role]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      dict set cells $role $inst
      incr x [[$inst getMaster] getWidth]
    }
    dict lappend spans [$row getName] [list $left $x]
  }

  set low [odb::dbNet_create $block ${prefix}_low]
  [[dict get $cells tielo] findITerm L] connect $low
  set high [odb::dbNet_create $block ${prefix}_high]
  [[dict get $cells tiehi] findITerm H] connect $high
  foreach { ties net } [list $tied_low $low $tied_high $high] {
    foreach { role pins } $ties {
      foreach pin $pins {
        [[dict get $cells $role] findITerm $pin] connect $net
      }
    }
  }

  # flops on the free-running clock and the scan enable; the chains take them after placement
  foreach role { flop0 flop1 } {
    set flop [dict get $cells $role]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect $scan_enable
  }

  # Gates and ties are kept from repair. The flops are left free, since the tree builder stops
  # on a sink that is dont_touch.
  dict for { role inst } $cells {
    $inst setPlacementStatus "FIRM"
    if { ![string match flop* $role] } {
      $inst setDoNotTouch 1
    }
  }
  foreach net [list $low $high] {
    $net setDoNotTouch 1
  }
}

# cluster centres
set dbu [$block getDbUnitsPerMicron]
set centres {}
switch $::env(SPARE_PATTERN) {
  grid {
    # an even grid over the core
    lassign $::env(SPARE_GRID) columns rows
    for { set row 0 } { $row < $rows } { incr row } {
      for { set column 0 } { $column < $columns } { incr column } {
        lappend centres [list \
          [expr { [$core xMin] + ($column + 0.5) * [$core dx] / $columns }] \
          [expr { [$core yMin] + ($row + 0.5) * [$core dy] / $rows }]]
      }
    }
  }
  spine {
    # A lattice over the spine whose points are 2P apart in a row and whose rows, at most P apart
    # and the outer two on the spine's edges, are offset by P, so that no point of the spine is
    # much more than P from a cluster (Manhattan). The west end, where the LMS unit, the register
    # bridge and the limit monitor are, gets the offset points as well.
    source [file join $::env(FLOW_SCRIPTS_DIR) top_layout.tcl]
    set tiles [tile_instances $block]
    set bottom [tcl::mathfunc::max {*}[lmap tile [lrange $tiles 0 3] { [$tile getBBox] yMax }]]
    set top [tcl::mathfunc::min {*}[lmap tile [lrange $tiles 4 7] { [$tile getBBox] yMin }]]
    set pitch [um_dbu $::env(SPARE_PITCH)]
    set dense_end [expr { [$core xMin] + [um_dbu $::env(SPARE_DENSE_WIDTH)] }]
    set rows [expr { int(ceil(double($top - $bottom) / $pitch)) }]
    for { set row 0 } { $row <= $rows } { incr row } {
      set y [expr { $bottom + $row * ($top - $bottom) / $rows }]
      for { set x [expr { [$core xMin] + $pitch / 2 }] ; set column 0 } { $x < [$core xMax] } { incr x $pitch ; incr column } {
        if { ($column + $row) % 2 == 0 || $x < $dense_end } {
          lappend centres [list $x $y]
        }
      }
    }

    # one beside each group of chain pins that the hop registers serve, toward the spine centre
    set offset [um_dbu $::env(SPARE_PIN_OFFSET)]
    set middle [expr { ($bottom + $top) / 2 }]
    foreach { lane port } $::env(SPARE_NEAR_PINS) {
      set tile [lindex $tiles $lane]
      set xs {}
      set ys {}
      foreach iterm [$tile getITerms] {
        if { [string match "${port}\\\[*" [[$iterm getMTerm] getName]] } {
          set box [$iterm getBBox]
          lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
          lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
        }
      }
      if { [llength $xs] == 0 } {
        error "no pins $port on [$tile getName]"
      }
      set x [expr { ([tcl::mathop::+ {*}$xs]) / [llength $xs] }]
      set y [expr { ([tcl::mathop::+ {*}$ys]) / [llength $ys] }]
      set y [expr { $y < $middle ? $y + $offset : $y - $offset }]
      lappend centres [list $x $y]
    }
  }
  default {
    error "unknown spare pattern $::env(SPARE_PATTERN)"
  }
}

# Clusters at the free place nearest to each centre. A centre on a memory, with no row within
# reach, is dropped, since no standard cell can stand there either.
set reach [um_dbu $::env(SPARE_REACH)]
set index 0
set dropped 0
foreach centre $centres {
  lassign $centre x y
  set place [cluster_place $block $x $y $reach]
  if { $place == "" } {
    puts "No rows within $::env(SPARE_REACH) um of [dbu_um $x] [dbu_um $y]: no spare cluster there."
    incr dropped
    continue
  }
  add_cluster $block $index $place
  incr index
}
puts "Placed $index spare clusters of [expr { [llength [join $::cluster_rows]] / 2 }] cells, $dropped centres on memories dropped."
