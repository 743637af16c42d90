# ---------------------------------------------------------------------------
# estimate_compare.tcl : endpoint slacks of one timing view of tgen
# ---------------------------------------------------------------------------

source flow/corners.tcl
source flow/extraction.tcl
source flow/signoff_session.tcl

set view       $::env(COMPARE_VIEW)
set parasitics $::env(COMPARE_PARASITICS)
set mode       $::env(COMPARE_MODE)
set output     $::env(COMPARE_OUTPUT)
file mkdir [file dirname $output]

# The flow's view: both corners and the gate pin of the mode left free,
# as the global-route stage repairs. Sign-off's view: one corner, the
# constraints as they are and the clock-gate condition taken out.
switch -- $view {
    flow {
        open_corners $::env(COMPARE_DB)
        set_clock_wire_model
        read_mode $mode 1
    }
    signoff {
        set corner $::env(COMPARE_CORNER)
        set ::loaded_corners [list $corner]
        read_db $::env(COMPARE_DB)
        define_corners $corner
        suppress_message STA 1111
        suppress_message STA 1140
        suppress_message STA 1212
        set folder [file join [file dirname $output] liberty [file rootname [file tail $output]]]
        foreach library $::platform([string toupper $corner]_LIB_FILES) {
            if {[string match *_SEQ_* [file tail $library]]} {
                set library [unconditioned_copy $library $folder]
            }
            read_liberty -corner $corner $library
        }
        source $::platform(SET_RC_TCL)
        set ::clock_tree_built 1
        read_sdc constraints/tgen_$mode.sdc
    }
    default {
        error "estimate_compare: unknown view $view"
    }
}

# The global-route stage writes its estimate as one SPEF a corner
switch -- $parasitics {
    global {
        foreach corner $::loaded_corners {
            read_spef -corner $corner [file rootname $::env(COMPARE_SPEF)]_$corner.spef
        }
    }
    extracted {
        read_layout_parasitics $::env(COMPARE_SPEF)
    }
    default {
        error "estimate_compare: unknown parasitics $parasitics"
    }
}
report_corners "estimate_compare $view $parasitics $mode"

# Every endpoint's worst setup and hold slack over the loaded corners, in ps
set handle [open $output.part w]
set count 0
foreach pin [sta::endpoints] {
    puts $handle [list [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
    incr count
}
close $handle
if {$count == 0} {
    error "estimate_compare: no endpoints"
}
file rename -force $output.part $output
puts "estimate_compare: $count endpoints written to $output"
