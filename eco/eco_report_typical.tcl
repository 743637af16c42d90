# ---------------------------------------------------------------------------
# eco_report_typical.tcl : extracted timing of one mode at TT
# ---------------------------------------------------------------------------

# The platform settings list only the SS and FF Liberty. Each kit file at
# TT has the name of its SS twin with TT in its place, and the memories
# have one Liberty for every corner, so they are read as listed.
source $::env(PLATFORM_SETTINGS)

set platform(TYPICAL_LIB_FILES) {}
set typical_cells 0
foreach library $platform(SLOW_LIB_FILES) {
    set name [file tail $library]
    if {[string match *_SS_* $name]} {
        set library [file join [file dirname $library] [string map {_SS_ _TT_} $name]]
        incr typical_cells
    } elseif {![string match fake* $name]} {
        error "eco_report_typical: $name is neither an SS cell library nor a memory"
    }
    if {![file readable $library]} {
        error "eco_report_typical: no TT Liberty $library"
    }
    lappend platform(TYPICAL_LIB_FILES) $library
}
if {$typical_cells == 0} {
    error "eco_report_typical: no SS cell library in the platform settings"
}
puts "eco_report_typical: $typical_cells TT cell libraries, [expr {[llength $platform(TYPICAL_LIB_FILES)] - $typical_cells}] memories"

# The session of flow/report_final.tcl at CORNER typical
if {$::env(CORNER) ne "typical"} {
    error "eco_report_typical: CORNER is $::env(CORNER), not typical"
}
source flow/report_final.tcl

# Worst slack and TNS, which the flow's corner summary gives for SS and FF only
set scene [sta::find_scene typical]
foreach {check delay} {setup max hold min} {
    set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $delay]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $delay]]
    puts [format "report_final: %-7s %-5s WNS %8.1f ps  TNS %10.1f ps" typical $check $wns $tns]
}
