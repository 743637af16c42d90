# ---------------------------------------------------------------------------
# clock_estimate.tcl : global-route estimate of the clock nets
# ---------------------------------------------------------------------------

# Clock net wire values on each layer: capacitance in fF/um at single
# spacing and at the double spacing that a non-default rule gives the
# trunk, lane, gate and CTS nets, and resistance as a share of the
# platform's. The platform's values put run P11's clock nets 31% over
# their extracted capacitance (rule nets 54%, leaf nets 28%) and 57% over
# their Elmore delays. The capacitance is fitted on that run, each of its
# 1,469 routed clock nets against its global-route length per layer. The
# global routes carry 60% more M2 than the detailed ones, mostly in pin
# access, so M2 resistance takes the ratio of the two lengths. M7 at double
# spacing, with 96 um of rule wiring in that run, takes M6's share.
set clock_layer_values {
    M2  0.1246  0.1203  0.625
    M3  0.1537  0.1004  1.0
    M4  0.1639  0.1235  1.0
    M5  0.1306  0.1122  1.0
    M6  0.1340  0.1208  1.0
    M7  0.1119  0.1009  1.0
}

# The estimator keeps one set of layer values for all nets, so the clock
# nets are estimated again at their own values and their reduced models
# are kept. Every net is then estimated at the platform's values and those
# models are put back. The resizer keeps them until it changes a clock net.
# With a SPEF name, each scene's file gets the clock nets' own sections.
proc estimate_clock_nets {{spef ""}} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set scenes [sta::scenes]

    # Clock nets by the layers that their rule doubles
    set groups {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set rule [$net getNonDefaultRule]
        set doubled {}
        foreach {name single double share} $::clock_layer_values {
            set layer [$tech findLayer $name]
            if {$rule ne "NULL"} {
                set layer_rule [$rule getLayerRule $layer]
                if {$layer_rule ne "NULL" && [$layer_rule getSpacing] >= 2 * [$layer getSpacing]} {
                    lappend doubled $name
                }
            }
        }
        dict lappend groups $doubled $net
    }

    # Platform values of the wire and via layers
    set platform {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ni {ROUTING CUT}} {
            continue
        }
        foreach scene $scenes {
            dict set platform [$layer getName] $scene \
                [list [est::layer_resistance $layer $scene] [est::layer_capacitance $layer $scene]]
        }
    }

    # Reduced models at the clock values
    set models {}
    set parts {}
    set command_scene [sta::cmd_scene]
    dict for {doubled nets} $groups {
        dict for {name corners} $platform {
            set layer [$tech findLayer $name]
            set index [lsearch -exact $::clock_layer_values $name]
            dict for {scene values} $corners {
                lassign $values resistance capacitance
                if {$index >= 0} {
                    lassign [lrange $::clock_layer_values $index+1 $index+3] single double share
                    set value [expr {$name in $doubled ? $double : $single}]
                    set capacitance [expr {[sta::capacitance_ui_sta $value] / [sta::distance_ui_sta 1.0]}]
                    set resistance [expr {$resistance * $share}]
                }
                est::set_layer_rc_cmd $layer $scene $resistance $capacitance
            }
        }
        if {$spef ne ""} {
            set part [file rootname $spef]_clock[dict size $parts].spef
            estimate_parasitics -global_routing -spef_file $part
            dict set parts $part $nets
        } else {
            estimate_parasitics -global_routing
        }
        foreach net $nets {
            set driver ""
            set loads {}
            foreach pin [get_pins -of_objects [sta::find_net [string map {\\ {}} [$net getName]]]] {
                if {[$pin is_driver]} {
                    set driver $pin
                } elseif {[$pin is_load]} {
                    lappend loads $pin
                }
            }
            if {$driver eq ""} {
                continue
            }
            foreach scene $scenes {
                sta::set_cmd_scene $scene
                foreach rise_fall {rise fall} {
                    foreach min_max {min max} {
                        set pi [sta::find_pi_elmore $driver $rise_fall $min_max]
                        if {![llength $pi]} {
                            continue
                        }
                        set delays {}
                        foreach load $loads {
                            lappend delays $load [sta::find_elmore $driver $load $rise_fall $min_max]
                        }
                        lappend models [list $scene $driver $rise_fall $min_max $pi $delays]
                    }
                }
            }
        }
        dict for {name corners} $platform {
            dict for {scene values} $corners {
                est::set_layer_rc_cmd [$tech findLayer $name] $scene {*}$values
            }
        }
    }

    # Every net at the platform values, clock nets at their own
    estimate_parasitics -global_routing
    foreach model $models {
        lassign $model scene driver rise_fall min_max pi delays
        sta::set_cmd_scene $scene
        sta::set_pi_model_cmd $driver $rise_fall $min_max {*}$pi
        foreach {load delay} $delays {
            sta::set_elmore_cmd $driver $load $rise_fall $min_max $delay
        }
    }
    sta::set_cmd_scene $command_scene
    puts [format "clock_estimate: %d clock nets in %d groups at their own layer values" \
              [llength [concat {*}[dict values $groups]]] [dict size $groups]]

    # Clock net sections into each scene's SPEF
    if {$spef eq ""} {
        return
    }
    foreach scene $scenes {
        set suffix [expr {[llength $scenes] > 1 ? "_$scene" : ""}]
        set sections {}
        dict for {part nets} $parts {
            set names {}
            foreach net $nets {
                dict set names [$net getName] 1
            }
            set file [file rootname $part]$suffix.spef
            set input [open $file r]
            set name ""
            while {[gets $input line] >= 0} {
                if {[string match {\*D_NET *} $line]} {
                    set name [lindex [split $line " "] 1]
                    if {![dict exists $names $name]} {
                        set name ""
                    }
                }
                if {$name ne ""} {
                    dict append sections $name "$line\n"
                    if {$line eq "*END"} {
                        set name ""
                    }
                }
            }
            close $input
            file delete $file
        }

        set file [file rootname $spef]$suffix.spef
        set input [open $file r]
        set output [open $file.part w]
        set skip 0
        set replaced 0
        while {[gets $input line] >= 0} {
            if {[string match {\*D_NET *} $line]} {
                set name [lindex [split $line " "] 1]
                if {[dict exists $sections $name]} {
                    puts -nonewline $output [dict get $sections $name]
                    set skip 1
                    incr replaced
                    continue
                }
            }
            if {$skip} {
                set skip [expr {$line ne "*END"}]
                continue
            }
            puts $output $line
        }
        close $input
        close $output
        if {$replaced != [dict size $sections]} {
            error "clock_estimate: $replaced of [dict size $sections] clock nets found in $file"
        }
        file rename -force $file.part $file
    }
}
