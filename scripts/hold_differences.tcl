# openroad -exit scripts/hold_differences.tcl (sta for the flat view), with HOLD_VIEW, HOLD_CORNER and
# HOLD_ENDPOINTS set. estimate: HOLD_SCENES with HOLD_LIBS_<scene> for each, HOLD_DB, HOLD_SDC (the
# stage's own) and HOLD_RC. routed: HOLD_LIBS, HOLD_DB or HOLD_DEF with HOLD_LEFS, HOLD_SPEF, HOLD_SDC
# and SIGNOFF_MODE. flat: the files of flat_design.tcl.
set script_dir [file dirname [file normalize [info script]]]

proc fail { message } {
    puts "FAIL $message"
    exit 1
}

proc required { name } {
    if { ![info exists ::env($name)] || $::env($name) eq "" } {
        fail "$name is not set"
    }
    return $::env($name)
}

proc existing { name } {
    set paths [required $name]
    foreach path $paths {
        if { ![file readable $path] || [file size $path] == 0 } {
            fail "$name names $path, which is missing, empty or unreadable"
        }
    }
    return $paths
}

set view [required HOLD_VIEW]
set corner [required HOLD_CORNER]
set table_file [required HOLD_ENDPOINTS]
if { $view ni {estimate routed flat} } {
    fail "HOLD_VIEW is $view, not estimate, routed or flat"
}

# Drivers of loaded nets without parasitics, so that a parasitics file of another layout cannot
# pass for this one. A driver without a net or whose net has no load (an unused output) is not
# extracted.
proc annotation_check { } {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if { ![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
         || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial] } {
        fail "hold differences: the parasitic annotation report cannot be read"
    }
    set missing 0
    # drivers stand one space in, the loads that a partial annotation misses two
    foreach line [split $text \n] {
        if { ![regexp {^ (\S+)$} $line -> name] } {
            continue
        }
        if { [llength [get_ports -quiet $name]] } {
            set net [get_nets -quiet $name]
        } elseif { [llength [get_pins -quiet $name]] } {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        } else {
            fail "hold differences: the unannotated driver $name is not found"
        }
        if { [llength $net] && $net ne "NULL" && [llength [sta::net_load_pins $net]] } {
            if { [incr missing] <= 10 } {
                puts "no parasitics: $name"
            }
        }
    }
    puts "parasitics: $unannotated unannotated and $partial partially unannotated drivers, $missing of them with loads"
    return $missing
}

# design and parasitics of the view
set copies {}
set scene_options {}
if { $view eq "flat" } {
    set propagated 1
    source [file join $script_dir flat_design.tcl]
    set unannotated [annotation_check]
} else {
    # The stage's constraints name the slow corner's libraries, so the estimate reads every
    # scene of the flow, as the flow does.
    if { $view eq "estimate" } {
        set scenes [required HOLD_SCENES]
        if { $corner ni $scenes } {
            fail "HOLD_CORNER is $corner, not one of HOLD_SCENES ($scenes)"
        }
        define_corners {*}$scenes
        foreach scene $scenes {
            foreach lib [existing HOLD_LIBS_$scene] {
                read_liberty -corner $scene $lib
            }
        }
        set scene_options [list -scenes $corner]
    } else {
        foreach lib [existing HOLD_LIBS] {
            read_liberty $lib
        }
    }
    # a database of the flow, or a DEF with its LEFs for a timer that cannot read the flow's database
    if { [info exists ::env(HOLD_DEF)] } {
        set database [existing HOLD_DEF]
        foreach lef [existing HOLD_LEFS] {
            read_lef $lef
        }
        set status [catch { read_def $database } message]
    } else {
        set database [existing HOLD_DB]
        set status [catch { read_db $database } message]
    }
    if { $status || [ord::get_db_block] eq "NULL" } {
        fail "hold differences: $database cannot be read: $message"
    }

    if { $view eq "estimate" } {
        # The flow's global route step, as its repair timed it: the stage's written constraints,
        # the platform's layer RC, propagated clocks and wires estimated from the global routes.
        read_sdc [existing HOLD_SDC]
        source [existing HOLD_RC]
        set_propagated_clock [all_clocks]
        if { [catch { estimate_parasitics -global_routing } message] } {
            fail "hold differences: no estimate from the global routes of $database: $message"
        }

        # functional mode, with scan_en held low as sign-off holds it
        set_case_analysis 0 [get_ports scan_en]
        set unannotated 0
    } else {
        # As sign-off times the routed layout: the parasitics are read before the constraints, whose
        # port budgets count from the mean clock arrival, and again after them, because a set_load
        # after an arrival query does not reach the reduced models kept from the first reading.
        required SIGNOFF_MODE
        set spef [existing HOLD_SPEF]
        read_spef $spef
        set clock_tree_built 1
        source [existing HOLD_SDC]
        set_propagated_clock [all_clocks]
        set_operating_conditions -analysis_type on_chip_variation
        sta::set_recovery_removal_checks_enabled 1
        sta::set_gated_clk_checks_enabled 1
        read_spef $spef
        set unannotated [annotation_check]
    }
}
if { $unannotated > 0 } {
    fail "hold differences: $unannotated drivers have no parasitics"
}

# worst hold path of every endpoint
set ends [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 {*}$scene_options]
if { [llength $ends] == 0 } {
    fail "hold differences: no hold check is timed"
}
set copy_names [lmap copy $copies { get_full_name $copy }]
set worst 1e30
set out [open $table_file w]
puts $out "endpoint\tcheck\tslack_ps\tstartpoint\tcopy"
foreach end $ends {
    set endpoint [get_full_name [$end pin]]
    set slack [expr { [$end slack] * 1e12 }]
    set worst [expr { min($worst, $slack) }]
    set copy -
    foreach name $copy_names {
        if { [string first "$name/" $endpoint] == 0 } {
            set copy $name
        }
    }
    puts $out [join [list $endpoint [$end check_role] [format %.3f $slack] \
        [get_full_name [get_property $end startpoint]] $copy] \t]
}
close $out
puts [format "hold endpoints %s %s: %d, worst %.1f ps, written to %s" $view $corner [llength $ends] $worst $table_file]
