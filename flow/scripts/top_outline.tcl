source [file join $::env(FLOW_SCRIPTS_DIR) scan_cells.tcl]
source [file join $::env(FLOW_SCRIPTS_DIR) top_layout.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [top_geometry $block]
dict with geometry {}

# macro area: eight tiles and the SRAMs
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  }
}
set cell_area [scan_cell_area_um2 $block]

# Width: four tile columns, three channels and the edge margins. Height: two tile rows and
# the spine frozen with the RTL, which the top's utilization sized then.
set core_width [expr { 4 * $tile_width + 3 * $channel + 2 * ($margin - $core_margin) }]
set spine [snap_up [expr { round($::env(TOP_SPINE) * $dbu) }] $row_step]
set core_height [expr { 2 * $tile_height + $spine }]

set die_width [expr { $core_width + 2 * $core_margin }]
set die_height [expr { $core_height + 2 * $core_margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr { double($die_width) / $dbu }] [expr { double($die_height) / $dbu }]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" [expr { double($core_margin) / $dbu }] [expr { double($core_margin) / $dbu }] \
  [expr { double($core_margin + $core_width) / $dbu }] [expr { double($core_margin + $core_height) / $dbu }]]
puts [format "Top cell area %.1f um2 with scan flops, macros %.1f um2, spine %.2f um, die %s, aspect %.2f, utilization %.1f%%." \
  $cell_area $macro_area [expr { double($spine) / $dbu }] $::env(DIE_AREA) [expr { double($die_width) / $die_height }] \
  [expr { 100.0 * ($cell_area + $macro_area) * $dbu * $dbu / (double($core_width) * $core_height) }]]

# the place-and-route tool's own settings, which the database keeps through every stage
if { [info exists ::env(LAYOUT_TOOL_SETTINGS)] } {
  source $::env(LAYOUT_TOOL_SETTINGS)
}
