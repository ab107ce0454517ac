source [file join $::env(FLOW_SCRIPTS_DIR) pins.tcl]

set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]

proc lib_cell { inst } {
  return [get_lib_cells -of_objects [get_cells [$inst getName]]]
}

proc center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  error "[$inst getName] has no input"
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# sinks behind the buffers and inverters that global placement put on the net; every sink must
# see scan_en itself, through an even number of inverters
set sinks {}
set old_buffers {}
set nets [list [list $port_net 0]]
while { [llength $nets] } {
  set next {}
  foreach entry $nets {
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set repeater 0
      set inverter 0
      if { ![[$inst getMaster] isBlock] } {
        set inverter [get_property [lib_cell $inst] is_inverter]
        set repeater [expr { $inverter || [get_property [lib_cell $inst] is_buffer] }]
      }
      if { $repeater } {
        lappend old_buffers $inst
        lappend next [list [[output_iterm $inst] getNet] [expr { $inverted ^ $inverter }]]
      } elseif { $inverted } {
        error "scan_en reaches [$inst getName] inverted"
      } else {
        lappend sinks $iterm
      }
    }
  }
  set nets $next
}
if { ![llength $sinks] } {
  error "scan_en drives no scan flops"
}

# the old tree goes
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $old_buffers {
  set net [[output_iterm $inst] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "scan_en: [llength $sinks] sinks, [llength $old_buffers] buffers of global placement removed."

# Buffers go to the nearest point of a row. Rows are cut around the macros and their halos, so
# detailed placement finds a site close by.
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [expr { [$box xMax] - [um_dbu 2] }] [$box yMin]]
}

proc open_spot { row_boxes location } {
  lassign $location x y
  set best ""
  foreach box $row_boxes {
    lassign $box left right bottom
    set to_x [expr { min(max($x, $left), $right) }]
    set distance [expr { abs($to_x - $x) + abs($bottom - $y) }]
    if { $best == "" || $distance < [lindex $best 0] } {
      set best [list $distance $to_x $bottom]
    }
  }
  return [lrange $best 1 2]
}

proc add_buffer { name master_name location } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  # the net takes its own name: a netlist cannot give a net and a cell one name
  set net [odb::dbNet_create $block ${name}_out]
  [output_iterm $buffer] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Loads are split in two along the longer side of their box, in proportion to the number of
# buffers that each half needs, until a group has at most SCAN_ENABLE_LOADS loads and a box no
# larger than the span around (width plus height), which bounds the wire and the slew of a net.
proc split_loads { loads span } {
  set most $::env(SCAN_ENABLE_LOADS)
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set groups [expr { ([llength $loads] + $most - 1) / $most }]
  if { $groups <= 1 && $width + $height <= $span } {
    return [list $loads]
  }
  set groups [expr { max(2, $groups) }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 0 : 1 }] $loads]
  set cut [expr { [llength $loads] * ($groups / 2) / $groups }]
  return [concat [split_loads [lrange $sorted 0 $cut-1] $span] [split_loads [lrange $sorted $cut end] $span]]
}

# one level of the tree: a buffer at the middle of each group drives the group's inputs
proc add_level { loads span master_name prefix row_boxes } {
  set drivers {}
  set index 0
  foreach group [split_loads $loads $span] {
    set x [expr { round([tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / double([llength $group])) }]
    set y [expr { round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group])) }]
    set buffer [add_buffer ${prefix}_$index $master_name [open_spot $row_boxes [list $x $y]]]
    set net [[output_iterm $buffer] getNet]
    foreach load $group {
      [lindex $load 2] connect $net
    }
    lassign [$buffer getLocation] x y
    lappend drivers [list $x $y [input_iterm $buffer]]
    incr index
  }
  return $drivers
}

# Leaves, then branches until a single buffer is left. A branch drives four loads on average at
# least: where the span allows fewer, it grows by SCAN_ENABLE_SPAN, since a net with few loads
# carries little wire for its box.
set span [um_dbu $::env(SCAN_ENABLE_SPAN)]
set loads [lmap iterm $sinks { list {*}[center [$iterm getBBox]] $iterm }]
set loads [add_level $loads $span $::env(SCAN_ENABLE_LEAF_BUFFER) scan_enable_leaf $row_boxes]
set level 1
while { [llength $loads] > 1 } {
  set reach $span
  set groups [llength [split_loads $loads $reach]]
  while { $groups > 1 && 4 * $groups > [llength $loads] } {
    incr reach $span
    set groups [llength [split_loads $loads $reach]]
  }
  set loads [add_level $loads $reach $::env(SCAN_ENABLE_BRANCH_BUFFER) scan_enable_branch_$level $row_boxes]
  incr level
}

# The root stands at the port, and repeaters at most SCAN_ENABLE_SPAN apart carry the signal
# to the top of the tree.
lassign [lindex $loads 0] top_x top_y top_input
lassign [center [[$block findBTerm scan_en] getBBox]] port_x port_y
set root [add_buffer scan_enable_root $::env(SCAN_ENABLE_ROOT_BUFFER) [open_spot $row_boxes [list $port_x $port_y]]]
[input_iterm $root] connect $port_net
lassign [$root getLocation] root_x root_y
set distance [expr { abs($top_x - $root_x) + abs($top_y - $root_y) }]
set hops [expr { max(1, int(ceil(double($distance) / $span))) }]
set driver $root
for { set hop 1 } { $hop < $hops } { incr hop } {
  set x [expr { $root_x + ($top_x - $root_x) * $hop / $hops }]
  set y [expr { $root_y + ($top_y - $root_y) * $hop / $hops }]
  set repeater [add_buffer scan_enable_repeater_$hop $::env(SCAN_ENABLE_ROOT_BUFFER) [open_spot $row_boxes [list $x $y]]]
  [input_iterm $repeater] connect [[output_iterm $driver] getNet]
  set driver $repeater
}
$top_input connect [[output_iterm $driver] getNet]

global_connect

# Repair leaves the tree as built, so that its sizes and levels stay as planned. Its own delay
# covers hold at the SE pins.
set buffers 0
foreach inst [$block getInsts] {
  if { [string match scan_enable_* [$inst getName]] } {
    $inst setDoNotTouch 1
    [[output_iterm $inst] getNet] setDoNotTouch 1
    incr buffers
  }
}
$port_net setDoNotTouch 1
puts "scan_en: $buffers buffers in [expr { $level + $hops }] levels."
