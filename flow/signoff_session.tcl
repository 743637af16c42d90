# ---------------------------------------------------------------------------
# signoff_session.tcl : one mode and corner timed as sign-off times it
# ---------------------------------------------------------------------------

# OpenSTA passes no rising edge through a clock gate whose clock arc
# carries the kit's condition (ENA) + (!ENA * SE) while SE is held at 1,
# which the mode constraints do (scan_en in shift, test_mode on the
# forwarded-clock gates in func). Sign-off times those registers, so these
# sessions read copies of the kit's sequential libraries without that
# condition and the mode's constraints as they are, with no pin freed.
proc unconditioned_copy {library folder} {
    file mkdir $folder
    set copy [file join $folder [file rootname [file tail $library]]]
    if {[file extension $copy] ne ".lib"} {
        append copy .lib
    }
    set input [open "|zcat -f $library"]
    set lines [split [read $input] "\n"]
    close $input
    set kept {}
    set removed 0
    foreach line $lines {
        if {[string trim $line] eq {when : "(ENA) + (!ENA * SE)";}} {
            incr removed
            continue
        }
        lappend kept $line
    }
    if {!$removed} {
        error "signoff_session: no clock gate condition in $library"
    }
    set output [open $copy w]
    puts -nonewline $output [join $kept "\n"]
    close $output
    return $copy
}

# Database, one corner's Liberty with the sequential libraries copied to
# FOLDER, the extracted parasitics and the mode's constraints after the tree
proc open_signoff_session {database spef mode corner folder} {
    set ::loaded_corners [list $corner]
    read_db $database
    define_corners $corner
    suppress_message STA 1111
    suppress_message STA 1140
    suppress_message STA 1212
    foreach library $::platform([string toupper $corner]_LIB_FILES) {
        if {[string match *_SEQ_* [file tail $library]]} {
            set library [unconditioned_copy $library $folder]
        }
        read_liberty -corner $corner $library
    }
    source $::platform(SET_RC_TCL)
    read_layout_parasitics $spef
    set ::clock_tree_built 1
    read_sdc constraints/tgen_$mode.sdc
}
