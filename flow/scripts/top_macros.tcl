source [file join $::env(FLOW_SCRIPTS_DIR) top_layout.tcl]
source [file join $::env(FLOW_SCRIPTS_DIR) pins.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set geometry [top_geometry $block]
dict with geometry {}
set tiles [tile_instances $block]
set die [$block getDieArea]

# Each tile moves toward the spine until its chain pins meet an M4 track, the lower row up and
# the mirrored upper row down, so both rows stay inside the core. The tiles are placed exactly
# there, since place_macro's own snapping rounds up and can lift the upper row out of the core.
proc tile_on_track { tile_master y orient } {
  set box [[lindex [[$tile_master findMTerm {chain_in_ps[0]}] getMPins] 0] getBBox]
  set pin [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { $orient == "MX" } {
    set pin [expr { [$tile_master getHeight] - $pin }]
  }
  set track [track_grid M4 y]
  set on_track [expr { [snap_to_track [expr { $y + $pin }] $track] - $pin }]
  if { $orient == "MX" && $on_track > $y } {
    set on_track [expr { $on_track - [lindex $track 1] }]
  }
  return $on_track
}

proc place_instance { inst x y orient args } {
  place_macro -macro_name [$inst getName] -location [list [dbu_um $x] [dbu_um $y]] -orientation $orient {*}$args
}

# tiles: lanes 0 to 3 west to east in the lower row, lanes 4 to 7 above them mirrored so that
# the lane ports of both rows face the spine
set tile_master [[lindex $tiles 0] getMaster]
set lower_y [$core yMin]
set upper_y [expr { [$core yMax] - $tile_height }]
set spine_bottom [expr { $lower_y + $tile_height }]
set spine_top $upper_y
for { set column 0 } { $column < 4 } { incr column } {
  set x [expr { [$die xMin] + $margin + $column * ($tile_width + $channel) }]
  place_instance [lindex $tiles $column] $x [tile_on_track $tile_master $lower_y R0] R0 -exact
  place_instance [lindex $tiles [expr { $column + 4 }]] $x [tile_on_track $tile_master $upper_y MX] MX -exact
  lappend column_x $x
}

# Capture buffers and master copy stand at the west end, back to back, behind a strip of rows
# that holds the hop register next to lane 4's chain inputs and the observation inputs. The
# observation buffer faces west to the observation pins; the code buffer and master copy face east,
# to the ingress and the update unit.
set capture_obs [memory_instance $block u_capture_obs]
set capture_code [memory_instance $block u_capture_code]
set coef_master [memory_instance $block u_coef_master]
set capture_height [[$capture_obs getMaster] getHeight]
set capture_width [[$capture_obs getMaster] getWidth]
set strip [um_dbu 14.04]
set spine_middle [expr { ($spine_bottom + $spine_top) / 2 }]
set x [expr { [$core xMin] + $strip }]
set y [expr { $spine_middle - $capture_height / 2 }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set y [expr { [$core yMin] + $row_height * (($y - [$core yMin]) / $row_height) }]
place_instance $capture_obs $x $y R0
set x [expr { $x + $capture_width }]
place_instance $capture_code $x $y MY

# The code buffer's pins face the master copy, whose side has none; a channel between them lets
# the router reach those pins, which it could not against the master copy's blockages.
set pin_channel [expr { $site_width * round([um_dbu 3.24] / double($site_width)) }]
set x [expr { $x + $capture_width + $pin_channel }]
set master_height [[$coef_master getMaster] getHeight]
set y [expr { [$core yMin] + $row_height * (($spine_middle - $master_height / 2 - [$core yMin]) / $row_height) }]
place_instance $coef_master $x $y MY

# lane copies by column, just east of the tile's coefficient pins, which they face: lane c's
# at the bottom of the spine, lane c + 4's mirrored at its top, read data toward its tile
set coef_east 0
foreach mterm [$tile_master getMTerms] {
  if { [string match {lane_coef_data*} [$mterm getName]] } {
    set coef_east [expr { max($coef_east, [[$mterm getBBox] xMax]) }]
  }
}
set gap [um_dbu 3.24]
for { set column 0 } { $column < 4 } { incr column } {
  set x [expr { [lindex $column_x $column] + $coef_east + [um_dbu 2.0] }]
  set x [expr { [$core xMin] + $site_width * (($x - [$core xMin]) / $site_width) }]
  set lower [memory_instance $block u_coef_lane$column]
  set upper [memory_instance $block u_coef_lane[expr { $column + 4 }]]
  place_instance $lower $x [expr { $spine_bottom + $gap }] R0
  place_instance $upper $x [expr { $spine_top - $gap - [[$upper getMaster] getHeight] }] MX
}

# channels and edge margins beside the tiles carry wires only
for { set column 0 } { $column <= 4 } { incr column } {
  if { $column == 0 } {
    set x0 [$core xMin]
  } else {
    set x0 [expr { [lindex $column_x [expr { $column - 1 }]] + $tile_width }]
  }
  if { $column == 4 } {
    set x1 [$core xMax]
  } else {
    set x1 [lindex $column_x $column]
  }
  foreach { y0 y1 } [list $lower_y $spine_bottom $spine_top [$core yMax]] {
    create_blockage -region [list [dbu_um $x0] [dbu_um $y0] [dbu_um $x1] [dbu_um $y1]]
  }
}
