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

# spans that placed cells take in each row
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

# rows by their lower and upper edge; a cluster sits on the line where two rows meet
set ::rows_by_bottom [dict create]
set ::rows_by_top [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::rows_by_bottom [$box yMin] $row
  dict lappend ::rows_by_top [$box yMax] $row
}
set ::levels {}
foreach level [lsort -integer [dict keys $::rows_by_top]] {
  if { [dict exists $::rows_by_bottom $level] } {
    lappend ::levels $level
  }
}
set ::site [[[lindex [$block getRows] 0] getSite] getWidth]
set ::origin [$core xMin]

proc row_over { rows left right } {
  foreach row $rows {
    set box [$row getBBox]
    if { [$box xMin] <= $left && [$box xMax] >= $right } {
      return $row
    }
  }
  return "NULL"
}

proc span_free { row left right } {
  global spans
  if { $row == "NULL" } {
    return 0
  }
  foreach span [dict get $spans [$row getName]] {
    if { $left < [lindex $span 1] && $right > [lindex $span 0] } {
      return 0
    }
  }
  return 1
}

proc separated { x y } {
  global placed separation
  foreach centre $placed {
    lassign $centre other_x other_y
    if { hypot($x - $other_x, $y - $other_y) < $separation } {
      return 0
    }
  }
  return 1
}

# The places on the row and on the column through a point, nearest first. A row place keeps the
# level nearest to the point, a column place the site nearest to it.
proc cluster_places { x y reach } {
  global levels cluster_width site origin
  set nearest [lindex $levels 0]
  foreach level $levels {
    if { abs($level - $y) < abs($nearest - $y) } {
      set nearest $level
    }
  }
  set column [expr { $origin + $site * round(double($x - $cluster_width / 2 - $origin) / $site) }]

  set places {}
  for { set step 0 } { $step * $site <= $reach } { incr step } {
    foreach left [lsort -unique -integer [list [expr { $column + $step * $site }] [expr { $column - $step * $site }]]] {
      lappend places [list $left $nearest row]
    }
  }
  foreach level $levels {
    if { $level != $nearest && abs($level - $y) <= $reach } {
      lappend places [list $column $level column]
    }
  }

  set ordered {}
  foreach place $places {
    lassign $place left level
    set distance [expr { hypot($left + $cluster_width / 2 - $x, $level - $y) }]
    if { $distance <= $reach } {
      lappend ordered [concat $distance $place]
    }
  }
  return [lsort -real -index 0 $ordered]
}

# the lower and upper row of a free place, or nothing
proc place_rows { left level } {
  global rows_by_bottom rows_by_top cluster_width
  set right [expr { $left + $cluster_width }]
  set lower [row_over [dict get $rows_by_top $level] $left $right]
  set upper [row_over [dict get $rows_by_bottom $level] $left $right]
  if { [span_free $lower $left $right] && [span_free $upper $left $right] } {
    return [list $lower $upper]
  }
  return {}
}

# the first of a list of places that is free and keeps the separation, now taken
proc take_place { places } {
  global spans placed cluster_width
  foreach place $places {
    lassign $place distance left level direction
    set x [expr { $left + $cluster_width / 2.0 }]
    if { ![separated $x $level] } {
      continue
    }
    set row_pair [place_rows $left $level]
    if { $row_pair == "" } {
      continue
    }
    foreach row $row_pair {
      dict lappend spans [$row getName] [list $left [expr { $left + $cluster_width }]]
    }
    lappend placed [list $x $level]
    return [concat $row_pair $left $distance $direction $x $level]
  }
  return ""
}

set ::clock [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set ::scan_enable [[$block findBTerm scan_en] getNet]

proc add_cluster { block index place } {
  global cluster_rows tied_low tied_high clock scan_enable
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

# Cluster centres, each with a name for the log. Pin clusters come first, so that the lattice
# gives way to them. No two clusters stand closer than half the pattern's pitch, centre to centre
# (Euclidean).
set centres {}
switch $::env(SPARE_PATTERN) {
  grid {
    # an even grid over the core
    lassign $::env(SPARE_GRID) columns rows
    for { set row 0 } { $row < $rows } { incr row } {
      for { set column 0 } { $column < $columns } { incr column } {
        lappend centres [list "grid row $row column $column" \
          [expr { [$core xMin] + ($column + 0.5) * [$core dx] / $columns }] \
          [expr { [$core yMin] + ($row + 0.5) * [$core dy] / $rows }]]
      }
    }
    set ::separation [expr { min(double([$core dx]) / $columns, double([$core dy]) / $rows) / 2 }]
  }
  spine {
    source [file join $::env(FLOW_SCRIPTS_DIR) top_layout.tcl]
    set tiles [tile_instances $block]
    set bottom [tcl::mathfunc::max {*}[lmap tile [lrange $tiles 0 3] { [$tile getBBox] yMax }]]
    set top [tcl::mathfunc::min {*}[lmap tile [lrange $tiles 4 7] { [$tile getBBox] yMin }]]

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
      lappend centres [list "pins $port of [$tile getName]" $x $y]
    }

    # A lattice over the spine whose points are 2P apart in a row and whose rows, at most P apart
    # and the outer two on the spine's edges, are offset by P, so that no point of the spine is
    # much more than P from a cluster (Manhattan). The west end, where the LMS unit, the register
    # bridge and the limit monitor are, gets the offset points as well.
    set pitch [um_dbu $::env(SPARE_PITCH)]
    set dense_end [expr { [$core xMin] + [um_dbu $::env(SPARE_DENSE_WIDTH)] }]
    set rows [expr { int(ceil(double($top - $bottom) / $pitch)) }]
    for { set row 0 } { $row <= $rows } { incr row } {
      set y [expr { $bottom + $row * ($top - $bottom) / $rows }]
      for { set x [expr { [$core xMin] + $pitch / 2 }] ; set column 0 } { $x < [$core xMax] } { incr x $pitch ; incr column } {
        if { ($column + $row) % 2 == 0 || $x < $dense_end } {
          lappend centres [list "lattice row $row column $column" $x $y]
        }
      }
    }
    set ::separation [expr { $pitch / 2.0 }]
  }
  default {
    error "unknown spare pattern $::env(SPARE_PATTERN)"
  }
}

# Centres whose nearest place is free, and far enough from the clusters before them, take it
# first, so that the pattern stays regular. Each of the others then takes the nearest free place
# on its own row or column within the reach that keeps the separation from every cluster. A
# centre with no such place, on a memory or crowded out, is dropped.
set reach [um_dbu $::env(SPARE_REACH)]
set ::placed {}
set chosen [dict create]
set waiting {}
foreach centre $centres {
  lassign $centre name x y
  set places [cluster_places $x $y $reach]
  set place [take_place [lrange $places 0 0]]
  if { $place == "" } {
    lappend waiting [list $name $x $y $places]
  } else {
    dict set chosen $name $place
  }
}

set moved 0
set dropped 0
foreach entry $waiting {
  lassign $entry name x y places
  set place [take_place $places]
  if { $place == "" } {
    puts [format "Spare centre %s at %.2f %.2f um dropped: no free place within %g um on its row or column at least %.2f um from the other clusters." \
      $name [dbu_um $x] [dbu_um $y] $::env(SPARE_REACH) [dbu_um $::separation]]
    incr dropped
    continue
  }
  lassign $place lower upper left distance direction cluster_x level
  puts [format "Spare centre %s at %.2f %.2f um moved %.2f um along its %s to %.2f %.2f um." \
    $name [dbu_um $x] [dbu_um $y] [dbu_um $distance] $direction [dbu_um $cluster_x] [dbu_um $level]]
  incr moved
  dict set chosen $name $place
}

# clusters numbered in the order of their centres
set index 0
foreach centre $centres {
  set name [lindex $centre 0]
  if { [dict exists $chosen $name] } {
    add_cluster $block $index [lrange [dict get $chosen $name] 0 2]
    incr index
  }
}

# nearest two clusters
set nearest Inf
for { set i 0 } { $i < [llength $::placed] } { incr i } {
  lassign [lindex $::placed $i] x y
  foreach other [lrange $::placed [expr { $i + 1 }] end] {
    lassign $other other_x other_y
    set nearest [expr { min($nearest, hypot($other_x - $x, $other_y - $y)) }]
  }
}
puts [format "Placed %d spare clusters of %d cells, %d moved along a row or column, %d centres dropped; the nearest two stand %.2f um apart (at least %.2f um)." \
  $index [expr { [llength [join $::cluster_rows]] / 2 }] $moved $dropped [dbu_um $nearest] [dbu_um $::separation]]
