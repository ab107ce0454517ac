# gatesyn tools/synth_like.tcl LIKE CHOICES LEVEL OUT_DIR SDC MACRO_VIEWS BLACK_BOXES SOURCE..
# The synthesis of tools/synth.tcl, built like an earlier run whose choices LIKE holds ("-" for
# none), and writing its own choices to CHOICES. A small change of the text then keeps the
# operators of the earlier netlist, so that its layout can be proved against the new text.
lassign $argv like choices
set argv [lrange $argv 2 end]

rename synthesize synthesize_as_written
proc synthesize {args} {
    global like choices
    if {$like ne "-"} {
        lappend args -like $like
    }
    synthesize_as_written {*}$args
    report_choices > $choices
}

source [file join [file dirname [info script]] synth.tcl]
