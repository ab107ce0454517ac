source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set block [ord::get_db_block]
set db [ord::get_db]
set constraints {}

proc instance_of { pin } {
  set name [get_full_name $pin]
  return [$::block findInst [string range $name 0 [expr { [string last / $name] - 1 }]]]
}

# logic cells along the worst paths of one corner, registers and clock buffers left out
proc path_cells { delay corner count } {
  set cells [dict create]
  foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count $count \
                 -endpoint_path_count 1] {
    foreach point [get_property $end points] {
      set inst [instance_of [get_property $point pin]]
      if { $inst == "NULL" || [[$inst getMaster] isSequential] } {
        continue
      }
      set clock 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { [$iterm isOutputSignal] && $net != "NULL" && [$net getSigType] == "CLOCK" } {
          set clock 1
        }
      }
      if { !$clock } {
        dict set cells [$inst getName] $inst
      }
    }
  }
  return [dict values $cells]
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup: the SLVT logic of the worst paths at the slow corner becomes LVT. The threshold flavours
# of a cell share its footprint, so every wire stays in place and the parasitics stay valid. At
# 800 ps, RVT on the chain stage put the paths 360 ps behind, past any repair.
if { [info exists ::env(DAMAGE_SETUP_PATHS)] } {
  set swapped 0
  foreach inst [path_cells max slow $::env(DAMAGE_SETUP_PATHS)] {
    if { [regexp {^(.*_ASAP7_75t_)SL$} [[$inst getMaster] getName] -> stem] } {
      $inst swapMaster [$db findMaster ${stem}L]
      incr swapped
    }
  }
  puts "damage: $swapped cells on the $::env(DAMAGE_SETUP_PATHS) worst setup paths made LVT"
}

# hold: a larger hold uncertainty at the clock pins of the worst capturing registers
if { [info exists ::env(DAMAGE_HOLD_PATHS)] } {
  set pins {}
  foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count $::env(DAMAGE_HOLD_PATHS) \
                 -endpoint_path_count 1] {
    set inst [instance_of [get_property $end endpoint]]
    if { $inst != "NULL" } {
      lappend pins "[$inst getName]/CLK"
    }
  }
  set line "set_clock_uncertainty -hold $::env(DAMAGE_HOLD_UNCERTAINTY) \[get_pins {$pins}\]"
  eval $line
  lappend constraints $line
  puts "damage: hold uncertainty of $::env(DAMAGE_HOLD_UNCERTAINTY) ps at [llength $pins] registers"
}

# An output budget that no repair can meet: without the reference pin the delay counts from
# the ideal clock edge, so the register's own clock insertion is lost as well.
if { [info exists ::env(DAMAGE_OUTPUT)] } {
  lassign $::env(DAMAGE_OUTPUT) port delay
  set line "set_output_delay $delay -clock \[get_clocks clk_core\] -max \[get_ports {$port}\]"
  eval $line
  lappend constraints $line
  puts "damage: output delay of $delay ps at $port"
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -format end -group_path_count 5 -digits 1
report_checks -path_delay min -scenes fast -format end -group_path_count 5 -digits 1

# The ECO reads the level's constraints again, so the damage joins a copy of them as well.
write_db $::env(RESULTS_DIR)/6_final.odb
foreach name [list $::env(RESULTS_DIR)/6_final.sdc $::env(DAMAGED_SDC)] {
  set file [open $name a]
  puts $file [join $constraints \n]
  close $file
}
