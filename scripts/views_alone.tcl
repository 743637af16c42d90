# ---------------------------------------------------------------------------
# views_alone.tcl : final tgen timed with a constraint view alone
# ---------------------------------------------------------------------------

source flow/corners.tcl
source flow/extraction.tcl
source flow/signoff_session.tcl

set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_FOLDER)

# As sign-off times the block, but with the view's constraints, which
# name their reference registers and need no procedure
set ::loaded_corners [list $corner]
read_db $::env(VIEW_DB)
define_corners $corner
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
foreach library $::platform([string toupper $corner]_LIB_FILES) {
    if {[string match *_SEQ_* [file tail $library]]} {
        set library [unconditioned_copy $library [file join $folder liberty ${mode}_$corner]]
    }
    read_liberty -corner $corner $library
}
source $::platform(SET_RC_TCL)
read_layout_parasitics $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)

set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
set hold  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
puts [format "views_alone: %s %s, worst setup %.1f ps, worst hold %.1f ps" $mode [dict get {slow SS fast FF} $corner] $setup $hold]
