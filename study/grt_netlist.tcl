# netlist and wires of a level at global route, for flat timing
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing -spef_file $::env(GRT_SPEF)

# taps have no function
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [string match TAPCELL* [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(GRT_NETLIST)
