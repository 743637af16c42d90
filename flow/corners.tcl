# ---------------------------------------------------------------------------
# corners.tcl : two-corner session for the tgen back-end stages
# ---------------------------------------------------------------------------

source flow/settings.tcl

# Slow and fast Liberty, memories in both
proc open_corners {database} {
    set ::loaded_corners {slow fast}
    read_db $database
    define_corners slow fast

    # The fast Liberty lacks a few arcs of the slow one (half adders, XOR)
    suppress_message STA 1111
    suppress_message STA 1140
    suppress_message STA 1212
    foreach corner {slow fast} {
        foreach library $::platform([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $library
        }
    }
    source $::platform(SET_RC_TCL)
    set_routing_layers -signal $::signal_bottom_layer-$::signal_top_layer \
                       -clock  $::clock_bottom_layer-$::signal_top_layer
}

# One corner alone, for the figures that a second corner would disturb:
# with both loaded, a generated clock's latency mixes them.
proc open_corner {database corner} {
    set ::loaded_corners [list $corner]
    read_db $database
    define_corners $corner
    suppress_message STA 1111
    suppress_message STA 1140
    suppress_message STA 1212
    foreach library $::platform([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
    source $::platform(SET_RC_TCL)
    set_routing_layers -signal $::signal_bottom_layer-$::signal_top_layer \
                       -clock  $::clock_bottom_layer-$::signal_top_layer
}

# The long clock nets (trunk, taps, lane and gate taps, memory branches)
# are routed on M5 to M7, mostly M6, not at the platform's mean of
# 51 ohm/um. With M5's resistance the placement estimates put the outer
# trunk branches 40 ps and the memories 55 ps later than the global routes
# did, so the tree is balanced with M6's.
proc set_clock_wire_model {} {
    set_wire_rc -clock -layer M6
}

# Every flow mode constraint, read after the tree is built when asked
proc read_mode {mode {tree_built 0}} {
    set ::clock_tree_built $tree_built
    read_sdc constraints/tgen_$mode.sdc
    free_gate_controls $mode
}

# Worst setup and hold slack and TNS at each corner, one line each
proc report_corners {tag} {
    foreach corner {slow fast} {
        if {$corner ni $::loaded_corners} {
            continue
        }
        set scene [sta::find_scene $corner]
        foreach {check delay} {setup max hold min} {
            set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $delay]]
            set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $delay]]
            puts [format "%s: %-4s %-5s WNS %8.1f ps  TNS %10.1f ps" $tag $corner $check $wns $tns]
        }
    }
}

# Clock latency of every register clock pin at each corner, in ps, from
# the arrival procedure that the SDC sources
proc register_latencies {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set unit [sta::time_sta_ui 1.0]
    set latencies {}
    dict for {pin corners} $pins {
        dict for {corner time} $corners {
            dict set latencies [get_full_name $pin] $corner [expr {$time * 1e12}]
        }
    }
    set mean {}
    dict for {corner time} $means {
        dict set mean $corner [expr {$time * 1e12}]
    }
    return [list $latencies $mean]
}

# Nets of the lane group subtrees, kept as drawn through every repair
proc lane_clock_nets {} {
    return [get_nets -quiet -of_objects [get_pins -quiet {lane_tap_*/Y lane_half_*/Y lane_rib_*/Y}]]
}

# The balance stages ahead of a pin, nearest the pin first
proc balance_stages {pin} {
    set stages {}
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    set net [[$inst findITerm [file tail $pin]] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        if {![string match clock_balance_* [$cell getName]]} {
            break
        }
        if {[$net getITermCount] != 2 || [$net getBTermCount] != 0} {
            break
        }
        lappend stages $cell
        set net [[$cell findITerm A] getNet]
    }
    return $stages
}

# Registers on the clk_cfg tree and on the other trees, by cell name
proc tree_registers {} {
    set block [ord::get_db_block]
    set front [list [[[$block findInst u_cfg_clock_mux.u_select] findITerm Y] getNet]]
    set cfg {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[string match BUF* [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[is_register $inst]} {
                    dict set cfg [$inst getName] 1
                }
            }
        }
        set front $next
    }
    set core {}
    foreach inst [$block getInsts] {
        if {[is_register $inst] && ![dict exists $cfg [$inst getName]]} {
            lappend core [string map {\\ {}} [$inst getName]]
        }
    }
    return [list [lmap name [dict keys $cfg] {string map {\\ {}} $name}] $core]
}

# Register that drives a scan input, through buffers and inverters
proc scan_source {inst} {
    set iterm [$inst findITerm SI]
    while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        if {[is_register $cell]} {
            return $cell
        }
        if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
            return ""
        }
        set iterm [$cell findITerm A]
    }
    return ""
}

# Worst setup and hold between the clk_cfg tree and the other registers,
# both ways, one line each. In mode func the two clocks tell them apart.
# In mode shift both trees carry scan_clk and the paths between them are
# the scan chains' junctions. A scan input has no other path in that mode,
# so its own slack is the junction's. A search from or to the tree's 198
# registers ran for over 15 minutes there.
proc report_crossings {tag mode} {
    lassign [tree_registers] cfg core
    set on_cfg {}
    foreach name $cfg {
        dict set on_cfg $name 1
    }
    set junctions {}
    if {$mode ne "func"} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {![is_register $inst]} {
                continue
            }
            set source [scan_source $inst]
            if {$source eq ""} {
                continue
            }
            set from [string map {\\ {}} [$source getName]]
            set to [string map {\\ {}} [$inst getName]]
            if {[dict exists $on_cfg $from] != [dict exists $on_cfg $to]} {
                set direction [expr {[dict exists $on_cfg $from] ? "clk_cfg to clk_core" : "clk_core to clk_cfg"}]
                dict lappend junctions $direction [list $from $to/SI]
            }
        }
    }
    foreach name {"clk_cfg to clk_core" "clk_core to clk_cfg"} {
        set figures {}
        foreach delay {max min} {
            set paths {}
            if {$mode eq "func"} {
                lassign [split $name " "] launch -> capture
                set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                               -path_delay $delay -group_path_count 1]
            }
            set worst ""
            foreach path $paths {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            foreach pair [expr {[dict exists $junctions $name] ? [dict get $junctions $name] : {}}] {
                set slack [get_property [get_pins [lindex $pair 1]] slack_$delay]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            if {$worst eq ""} {
                error "$tag: no $delay path from $name"
            }
            lappend figures [format %.1f $worst]
        }
        set count [expr {$mode eq "func" ? "" : " ([llength [dict get $junctions $name]] junctions)"}]
        puts [format "%s: %s%s, setup %s ps, hold %s ps" $tag $name $count {*}$figures]
    }
}

# Lane group spread and latency below each driver, port registers from the
# mean arrival, per corner
proc report_clock_structure {tag port_registers} {
    lassign [register_latencies clk_core] latencies mean
    foreach corner $::loaded_corners {
        set all {}
        dict for {pin corners} $latencies {
            lappend all [dict get $corners $corner]
        }
        puts [format "%s: %-4s clk_core registers %d, latency %.1f to %.1f ps, skew %.1f ps, mean %.1f ps" \
                  $tag $corner [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
                  [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] [dict get $mean $corner]]
        for {set group 0} {$group < 4} {incr group} {
            set driver [lindex [[get_pins lane_tap_$group/Y] vertices] 0]
            set common [expr {[dict get [::clock_arrival::at_vertex $driver rise 1] clk_core $corner] * 1e12}]
            set times {}
            dict for {pin corners} $latencies {
                if {[string match "u_lane_out_${group}\[./\]*" $pin]} {
                    lappend times [dict get $corners $corner]
                }
            }
            puts [format "%s: %-4s lane group %d, %d registers, shared point %.1f ps, registers %.1f to %.1f ps, spread %.1f ps" \
                      $tag $corner $group [llength $times] $common [tcl::mathfunc::min {*}$times] \
                      [tcl::mathfunc::max {*}$times] \
                      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
        }
        set worst 0
        foreach pin $port_registers {
            if {[dict exists $latencies $pin]} {
                set offset [expr {[dict get $latencies $pin $corner] - [dict get $mean $corner]}]
                if {abs($offset) > abs($worst)} {
                    set worst $offset
                }
            }
        }
        puts [format "%s: %-4s port registers %d, worst %.1f ps from the mean" $tag $corner [llength $port_registers] $worst]
    }
}

# Clock pins of the registers behind the event link, sync and credit ports,
# found through at most three cells of logic and any number of buffers,
# inverters and delay cells. The hold repair after the tree puts up to six
# delay buffers on an input path, so a limit that counted them too lost the
# 130 input registers from that stage on and kept the 32 credit registers.
proc is_register {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

# Buffers, inverters and delay cells, which the search passes uncounted
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The database escapes brackets in names, and the timer does not.
proc register_clock_pin {inst} {
    return "[string map {\\ {}} [$inst getName]]/CLK"
}

proc north_port_registers {} {
    set block [ord::get_db_block]
    set pins {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set input [regexp {^(ev_valid|ev_record\[\d+\]|sync_in)$} $name]
        set output [regexp {^ev_credit\[\d+\]$} $name]
        if {!$input && !$output} {
            continue
        }
        # Nets still to search, each with the number of logic cells passed
        set front [list [list [$bterm getNet] 0]]
        set seen {}
        while {[llength $front]} {
            set front [lassign $front item]
            lassign $item net depth
            if {[dict exists $seen [$net getId]]} {
                continue
            }
            dict set seen [$net getId] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {!($input && [$iterm isInputSignal]) && !($output && [$iterm isOutputSignal])} {
                    continue
                }
                if {[is_register $inst]} {
                    lappend pins [register_clock_pin $inst]
                    continue
                }
                if {[[$inst getMaster] isBlock]} {
                    continue
                }
                set next_depth [expr {[is_repeater $inst] ? $depth : $depth + 1}]
                if {$next_depth > 3} {
                    continue
                }
                foreach other [$inst getITerms] {
                    set onward [expr {$input ? [$other isOutputSignal] : [$other isInputSignal]}]
                    if {$onward && [$other getNet] ne "NULL"} {
                        lappend front [list [$other getNet] $next_depth]
                    }
                }
            }
        }
    }
    return [lsort -unique $pins]
}
