# ---------------------------------------------------------------------------
# eco_paths.tcl : timing of the paths into and out of changed registers
# ---------------------------------------------------------------------------

# Setup among registers must keep 5 ps and every hold path 3 ps, as the
# block's sign-off aims ask. Setup to a port is reported and not judged.
set eco_setup_aim 5.0
set eco_hold_aim  3.0

# The worst setup and hold path into each register's data pin and out of
# its clock pin at each corner, and the worst through each pin of THROUGH
# (the drivers of the nets that enter the cones) over all corners, one line
# each, also written to REPORT; returns the number that miss the aims.
# With BASE_JUDGED 0 the paths out of the registers and through the
# drivers, which are the base's own logic, are reported and not judged.
# The global-route estimate of the edit read one unchanged hold path of
# the base at +61.0, +108.9 and +2.6 ps in three sessions, so only the
# extracted layout judges those paths.
proc register_paths {tag corners registers through report {base_judged 1}} {
    global eco_setup_aim eco_hold_aim
    set missed 0
    set handle [open $report w]
    foreach name $registers {
        foreach corner $corners {
            foreach {direction pin} [list into $name/D out $name/CLK] {
                foreach {check delay aim} [list setup max $eco_setup_aim hold min $eco_hold_aim] {
                    set option [expr {$direction eq "into" ? "-to" : "-from"}]
                    set paths [find_timing_paths $option [get_pins $pin] -path_delay $delay -corner $corner \
                                   -group_path_count 1 -endpoint_path_count 1]
                    if {![llength $paths]} {
                        close $handle
                        error "eco_paths: no $check path $direction $name at $corner"
                    }
                    set path  [lindex $paths 0]
                    set slack [get_property $path slack]
                    set end   [get_property $path endpoint]
                    set judged [expr {($check eq "hold" || ![get_property $end is_port]) && ($base_judged || $direction eq "into")}]
                    set verdict [expr {!$judged ? "not judged" : $slack >= $aim ? "met" : "MISSED"}]
                    set line [format "eco_paths: %-12s %-4s %-5s %-7s %8.1f ps  %s -> %s  (%s)" $tag $corner $check \
                                  $direction $slack [get_full_name [get_property $path startpoint]] [get_full_name $end] $verdict]
                    puts $line
                    puts $handle $line
                    if {$verdict eq "MISSED"} {
                        incr missed
                        report_checks $option [get_pins $pin] -path_delay $delay -corner $corner \
                            -fields {slew cap fanout} -digits 1
                    }
                }
            }
        }
    }

    # Paths of the base that pass a driver which the ECO loads
    foreach pin $through {
        foreach {check property aim} [list setup slack_max $eco_setup_aim hold slack_min $eco_hold_aim] {
            set slack [get_property [get_pins $pin] $property]
            if {!$base_judged && [string is double -strict $slack]} {
                set line [format "eco_paths: %-12s all  %-5s through %8.1f ps  %s  (not judged)" $tag $check $slack $pin]
            } elseif {![string is double -strict $slack]} {
                set line [format "eco_paths: %-12s all  %-5s through  untimed  %s  (not judged)" $tag $check $pin]
            } else {
                set verdict [expr {$slack >= $aim ? "met" : "MISSED"}]
                set line [format "eco_paths: %-12s all  %-5s through %8.1f ps  %s  (%s)" $tag $check $slack $pin $verdict]
                if {$verdict eq "MISSED"} {
                    incr missed
                    report_checks -through [get_pins $pin] -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
                        -fields {slew cap fanout} -digits 1
                }
            }
            puts $line
            puts $handle $line
        }
    }
    close $handle
    return $missed
}

# Database names of the changed registers and of the drivers of the nets
# that enter the cones, from the cones file
proc cone_pins {} {
    global eco_registers eco_entries
    set block [ord::get_db_block]
    set registers {}
    foreach register $eco_registers {
        set name [lindex $register 0]
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL"} {
            error "eco_paths: no register $name in the database"
        }
        lappend registers [$inst getName]
    }
    set through {}
    foreach entry $eco_entries {
        lassign $entry net kind source pin master
        if {$kind ne "cell"} {
            continue
        }
        set inst [$block findInst [string map {[ \\[ ] \\]} $source]]
        if {$inst eq "NULL"} {
            error "eco_paths: no cell $source in the database"
        }
        lappend through [$inst getName]/$pin
    }
    return [list $registers [lsort -unique $through]]
}

# ===========================================================================
# Extracted timing session
# ===========================================================================

# One mode and one corner, timed as sign-off times them, on the routed
# database and its extracted parasitics
if {[info exists ::env(ECO_PATHS_SESSION)]} {
    source flow/corners.tcl
    source flow/extraction.tcl
    source flow/signoff_session.tcl
    set mode   $::env(MODE)
    set corner $::env(CORNER)
    set report $::env(OUTPUT_DB)
    file mkdir [file dirname $report]
    open_signoff_session $::env(INPUT_DB) [file rootname $::env(INPUT_DB)].spef $mode $corner \
        [file join [file dirname $report] liberty ${mode}_$corner]
    source $::env(ECO_CONES)
    lassign [cone_pins] registers through
    set missed [register_paths $mode [list $corner] $registers $through $report.next]
    if {$missed} {
        error "eco_paths: $missed paths of the changed registers miss the aims in $mode at $corner"
    }
    file rename -force $report.next $report
}
