# ---------------------------------------------------------------------------
# cts_repair.tcl : post-tree repair and forwarded-clock matching of tgen
# ---------------------------------------------------------------------------

source flow/corners.tcl
open_corners $::env(INPUT_DB)
set_clock_wire_model
set_dont_use $platform(DONT_USE_CELLS)

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read with the tree in place.
read_mode func 1
estimate_parasitics -placement
report_corners cts_repair

# ===========================================================================
# Timing repair at both corners
# ===========================================================================

# With both corners loaded, a forwarded clock's latency mixes them, so the
# serializer ports are left out of this repair and matched below one corner
# at a time. Sign-off and the skew report time them in full.
set_false_path -to [get_ports {ser_data[*]}]

# The lane nets stay single nets through repair.
set lane_clock_nets [lane_clock_nets]
set_dont_touch $lane_clock_nets
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10000
repair_timing -hold  -hold_margin 10 -max_buffer_percent 20
unset_dont_touch $lane_clock_nets

detailed_placement
check_placement -verbose

# ===========================================================================
# Forwarded-clock matching delay
# ===========================================================================

# clk_core arrival at a pin, in ps, for one corner
proc clock_arrival_at {pin corner} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $found clk_core $corner]} {
        error "cts_repair: no clk_core arrival at $pin"
    }
    return [expr {[dict get $found clk_core $corner] * 1e12}]
}

# Latest or earliest arrival of the data at a port from the clk_core edge,
# over both edges, in ps
proc data_arrival_at {port corner {kind max}} {
    set vertex [lindex [[sta::find_pin $port] vertices] 0]
    set found ""
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $kind]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ $corner \\S+ clk_core " [$path tag]]} {
                set time [expr {[$path arrival] * 1e12}]
                if {$found eq "" || ($kind eq "max" ? $time > $found : $time < $found)} {
                    set found $time
                }
            }
        }
        $paths finish
    }
    if {$found eq ""} {
        error "cts_repair: no $kind data arrival at $port"
    }
    return $found
}

# The window's setup end binds the group's latest bit and edge, and its
# hold end the earliest, so the forwarded clock is placed against the
# middle of the two: the offset of each group is that middle minus the
# clock, at each corner.
proc lane_offsets {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set offsets {}
    for {set group 0} {$group < 4} {incr group} {
        set driver [[[[ord::get_db_block] findBTerm "fwd_clk\[$group\]"] getNet] getFirstOutput]
        set clock_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        foreach corner {slow fast} {
            set clock [clock_arrival_at $clock_pin $corner]
            set latest ""
            set earliest ""
            for {set bit [expr {64 * $group}]} {$bit < 64 * ($group + 1)} {incr bit} {
                set late [data_arrival_at "ser_data\[$bit\]" $corner max]
                set early [data_arrival_at "ser_data\[$bit\]" $corner min]
                if {$latest eq "" || $late > $latest} {
                    set latest $late
                }
                if {$earliest eq "" || $early < $earliest} {
                    set earliest $early
                }
            }
            dict set offsets $group $corner [expr {($latest + $earliest) / 2 - $clock}]
        }
    }
    return $offsets
}

# The port buffer of each forwarded clock, ahead of which the stages go
proc port_buffer_input {group} {
    set driver [[[[ord::get_db_block] findBTerm "fwd_clk\[$group\]"] getNet] getFirstOutput]
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        error "cts_repair: fwd_clk\[$group\] is not driven by a port buffer"
    }
    return "[$inst getName]/A"
}

proc add_stages {pin count name} {
    for {set stage 0} {$stage < $count} {incr stage} {
        set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -load_pins [get_pins $pin] -buffer_name $name
    }
}

# The window runs from 32 ps before to 13 ps after the forwarded clock
# (Specification, section 6.2), so the middle of the data is aimed 9.5 ps
# ahead of it. One stage is measured, and the count, at least one, is then
# chosen to keep the worse of the two corners nearest that aim. The stages
# are LVT, so that the matching on the routed database can slow them (RVT)
# as well as speed them up (SLVT).
set aim -9.5
set before [lane_offsets]
for {set group 0} {$group < 4} {incr group} {
    add_stages [port_buffer_input $group] 1 forward_match_$group
}
set after [lane_offsets]
for {set group 0} {$group < 4} {incr group} {
    set best_count 1
    set best_error ""
    for {set count 1} {$count <= 16} {incr count} {
        set worst 0.0
        foreach corner {slow fast} {
            set first [dict get $before $group $corner]
            set stage [expr {$first - [dict get $after $group $corner]}]
            set worst [expr {max($worst, abs($first - $count * $stage - $aim))}]
        }
        if {$best_error eq "" || $worst < $best_error} {
            set best_count $count
            set best_error $worst
        }
    }
    add_stages [port_buffer_input $group] [expr {$best_count - 1}] forward_match_$group
    puts [format "cts_repair: forwarded clock %d, data %.1f ps (SS) and %.1f ps (FF) from the clock, %d stages" \
              $group [dict get $before $group slow] [dict get $before $group fast] $best_count]
}

detailed_placement
check_placement -verbose
set final [lane_offsets]
for {set group 0} {$group < 4} {incr group} {
    puts [format "cts_repair: lane group %d, middle of the data %.1f ps (SS) and %.1f ps (FF) from its forwarded clock" \
              $group [dict get $final $group slow] [dict get $final $group fast]]
}

estimate_parasitics -placement
report_corners cts_repair
report_clock_structure cts_repair [north_port_registers]

write_db $::env(OUTPUT_DB)
