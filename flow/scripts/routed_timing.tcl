# The extracted parasitics serve both corners, so the file is read for each. Port budgets count
# from the registers' mean clock arrival, which has moved since the tree was built, so the
# constraints are read again on the extracted wires, as sign-off reads them, and the parasitics
# once more after them: a load set after an arrival query does not reach the reduced models kept
# from the first reading.
proc read_parasitics { spef } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]

  # Sign-off derates early and late paths apart, with the clock tree's common part taken out,
  # and checks recovery, removal and clock gates too. A timer without the two switches of
  # OpenSTA's own keeps those checks as it has them.
  set_operating_conditions -analysis_type on_chip_variation
  foreach switch {sta::set_recovery_removal_checks_enabled sta::set_gated_clk_checks_enabled} {
    if { [info commands $switch] != "" } {
      $switch 1
    }
  }

  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Parasitics of a routed database by the extraction that the final layout gets, through a DEF,
# because that extractor cannot read the router's database.
proc extract_layout { def spef } {
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) [env_var_or_empty ADDITIONAL_LEFS]]
  set ::env(EXTRACT_RULES) $::env(RCX_RULES)
  set ::env(EXTRACT_RC) $::env(SET_RC_TCL)
  set ::env(EXTRACT_SPEF) $spef
  write_def $def
  exec $::env(EXTRACT_EXE) -exit -no_init -threads $::env(NUM_CORES) \
    [file join $::env(FLOW_SCRIPTS_DIR) extract.tcl] >@ stdout 2>@ stderr
  if { ![file exists $spef] } {
    error "extract: no parasitics were written to $spef"
  }
}
