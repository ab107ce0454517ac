# Parasitics of a routed layout by OpenROAD's extraction, as sign-off extracts them: the DEF read
# with its LEFs, the kit's via resistances on the cut layers and the kit's extraction rules. The
# router's own extraction reads 7 to 12% more net capacitance on the same layouts and splits it
# differently between ground and coupling, and none of its settings closes that gap.
proc fail { message } {
  puts "extract: $message"
  exit 1
}

foreach name {EXTRACT_DEF EXTRACT_LEFS EXTRACT_RULES EXTRACT_RC EXTRACT_SPEF} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "$name is not set"
  }
}
foreach file [concat $::env(EXTRACT_LEFS) $::env(EXTRACT_DEF) $::env(EXTRACT_RULES) $::env(EXTRACT_RC)] {
  if { ![file readable $file] } {
    fail "$file is missing"
  }
}

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
set block [ord::get_db_block]
if { $block == "NULL" } {
  fail "$::env(EXTRACT_DEF) holds no design"
}

# via resistances
# The kit gives them per cut in kilohms, in its layer RC script; the extraction takes ohms from
# the technology's cut layers.
set file [open $::env(EXTRACT_RC)]
set cuts 0
foreach line [split [read $file] \n] {
  if { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms] } {
    set layer [[ord::get_db_tech] findLayer $name]
    if { $layer == "NULL" } {
      fail "the layer RC script names $name, which the technology does not have"
    }
    $layer setResistance [expr { $kilohms * 1000.0 }]
    incr cuts
  }
}
close $file
if { $cuts == 0 } {
  fail "$::env(EXTRACT_RC) gives no via resistance"
}

# a layout without signal wires would give a file of pin loads only
set routed 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    incr routed
  }
}
if { $routed == 0 } {
  fail "$::env(EXTRACT_DEF) has no routed signal net"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: $routed routed nets of [$block getName], $cuts via resistances, written to $::env(EXTRACT_SPEF)"
