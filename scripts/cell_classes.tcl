read_db $::env(CLASSES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A buffer or inverter is told by its pins, one signal in and one out, so that no Liberty is
# needed; in this kit no other cell has that shape.
proc single_stage { inst } {
  set master [$inst getMaster]
  if { [$master isSequential] || [$master isBlock] } {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr { $inputs == 1 && $outputs == 1 }]
}

proc output_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# clock trees: buffers, inverters and clock gates reached from a clock port
set nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] == "INPUT" && $net != "NULL" && ([$bterm getSigType] == "CLOCK" || [$net getSigType] == "CLOCK") } {
    lappend nets $net
  }
}
while { [llength $nets] } {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if { [info exists role($name)] } {
        continue
      }
      set master [$inst getMaster]
      set gate 0
      if { [$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getSigType] == "CLOCK" } {
        foreach out [output_nets $inst] {
          if { [$out getSigType] == "CLOCK" } {
            set gate 1
          }
        }
      }
      if { $gate || [single_stage $inst] } {
        set role($name) clock
        lappend next {*}[output_nets $inst]
      }
    }
  }
  set nets $next
}

# buffer tree of scan_en, traced as the stage report traces it
set port [$block findBTerm scan_en]
set nets {}
if { $port != "NULL" && [$port getNet] != "NULL" } {
  set nets [list [$port getNet]]
}
while { [llength $nets] } {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [single_stage $inst] && ![info exists role([$inst getName])] } {
        set role([$inst getName]) scan_en
        lappend next {*}[output_nets $inst]
      }
    }
  }
  set nets $next
}

# one line per instance, each marked as the stage report counts it: cells, then ties, taps, fill
# and blocks, which it leaves out
set file [open $::env(CLASSES_DUMP).tmp w]
puts $file "instance\tmaster\tarea_um2\tkind\trole"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if { [$master isBlock] } {
    set kind block
  } elseif { [regexp {^(FILLER|DECAP)} $name] || $type == "CORE_SPACER" } {
    set kind fill
  } elseif { $type in {CORE_TIEHIGH CORE_TIELOW} } {
    set kind tie
  } elseif { $type == "CORE_WELLTAP" || [regexp {^TAPCELL} $name] } {
    set kind tap
  } elseif { $type == "CORE" } {
    set kind cell
  } else {
    set kind [string tolower $type]
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  set instance [$inst getName]
  set cell_role [expr { [info exists role($instance)] ? $role($instance) : "-" }]
  puts $file [format "%s\t%s\t%.5f\t%s\t%s" $instance $name $area $kind $cell_role]
}
close $file
file rename -force $::env(CLASSES_DUMP).tmp $::env(CLASSES_DUMP)
puts "cell classes: [llength [$block getInsts]] instances of $::env(CLASSES_DB)"
