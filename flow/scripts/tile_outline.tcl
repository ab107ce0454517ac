source [file join $::env(FLOW_SCRIPTS_DIR) scan_cells.tcl]

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set dbu [$block getDbUnitsPerMicron]
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

# The outline is the one frozen with the RTL, sized then from the scan netlist at the
# specification's utilization. Cell count changes move the utilization, not the die.
set margin_rows 4
set margin_sites 20
set rows $::env(TILE_CORE_ROWS)
set sites $::env(TILE_CORE_SITES)
set core_x0 [expr { $margin_sites * $site_width }]
set core_y0 [expr { $margin_rows * $row_height }]
set core_x1 [expr { $core_x0 + $sites * $site_width }]
set core_y1 [expr { $core_y0 + $rows * $row_height }]
set die_x1 [expr { $core_x1 + $margin_sites * $site_width }]
set die_y1 [expr { $core_y1 + $margin_rows * $row_height }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_x1 $die_y1]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
set cell_area [scan_cell_area_um2 $block]
set core_area [expr { ($core_x1 - $core_x0) * ($core_y1 - $core_y0) }]
puts [format "Tile cell area %.1f um2 with scan flops, core %.2f x %.2f um at %.1f%%, die %s." \
  $cell_area [expr { $core_x1 - $core_x0 }] [expr { $core_y1 - $core_y0 }] \
  [expr { 100.0 * $cell_area / $core_area }] $::env(DIE_AREA)]
