# ---------------------------------------------------------------------------
# eco.tcl : timing and slew repair round on the routed tgen
# ---------------------------------------------------------------------------

source flow/corners.tcl
source flow/extraction.tcl

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir/reports $stage_dir/logs

open_corners $::env(INPUT_DB)
set_dont_use $platform(DONT_USE_CELLS)
set block [ord::get_db_block]

# Extraction drops the router's patches from the database in memory, so
# it runs in a session of its own on the routed database.
set ::env(SPEF_OUTPUT) $stage_dir/reports/eco_before.spef
exec openroad -no_init -no_splash -exit flow/extract_spef.tcl > $stage_dir/logs/eco_extract.log 2>@1
read_layout_parasitics $stage_dir/reports/eco_before.spef
read_mode func 1
report_corners eco_before

# ===========================================================================
# Snapshots
# ===========================================================================

proc placement_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        dict set snapshot [$inst getName] [list [$master getWidth] [$master getHeight] [$inst getLocation] [$inst getOrient]]
    }
    return $snapshot
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc is_signal {net} {
    return [expr {[$net getSigType] ni {POWER GROUND}}]
}

# Signal nets with more than one pin and no wires, leaving out those named
proc unwired_nets {{except {}}} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[is_signal $net] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"
            && ![dict exists $except [$net getName]]} {
            incr count
        }
    }
    return $count
}

set placement_before [placement_snapshot]
set pins_before {}
foreach net [$block getNets] {
    if {[is_signal $net]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}
set unwired_before [unwired_nets]

# ===========================================================================
# Repair
# ===========================================================================

# The serializer ports are matched one corner at a time in the next step
# and stay out of this two-corner repair, as do the lane spines.
set_false_path -to [get_ports {ser_data[*]}]
set lane_clock_nets [lane_clock_nets]
set_dont_touch $lane_clock_nets

# The global router takes the wires off the nets of every cell that the
# repair swaps, even where the footprint stays. Every wire is therefore
# detached during the repair, and only nets whose pins change or move are
# routed again.
set detached {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [is_signal $net]} {
        $wire detach
        lappend detached $net $wire
    }
}
set_global_routing_layer_adjustment $signal_bottom_layer-$signal_top_layer 0.25
global_route -start_incremental

# Setup by Vt swaps
repair_timing -setup -setup_margin 0 -max_passes 1000 -sequence vt_swap \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -skip_size_down

# A scan input that takes its neighbour's QN has no cell between them that
# a swap could slow, and a hold buffer needs new wires. The launching
# flip-flop is taken one Vt slower instead, which keeps its footprint,
# wherever its own paths keep 60 ps of setup.
set slower {SL L L R}
set hold_swaps 0
for {set round 0} {$round < 2} {incr round} {
    set launch {}
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
        set start [get_full_name [get_property $path startpoint]]
        set end   [get_full_name [get_property $path endpoint]]
        if {[string match */SI $end] && [string match */QN $start]} {
            dict set launch [file dirname $start] 1
        }
    }
    set swapped 0
    foreach inst [dict keys $launch] {
        set master [get_property [get_cells $inst] ref_name]
        if {![regexp {^(SDFHx\d+)_ASAP7_75t_(SL|L)$} $master -> size flavour]} {
            continue
        }
        if {[get_property [get_pins $inst/QN] slack_max] < 60} {
            continue
        }
        replace_cell $inst ${size}_ASAP7_75t_[dict get $slower $flavour]
        incr swapped
    }
    incr hold_swaps $swapped
    if {!$swapped} {
        break
    }
}
puts "eco: $hold_swaps launching flip-flops taken one Vt slower for scan input hold"

# Other hold misses: the buffers on the data path, from the startpoint to
# the endpoint, are taken one Vt slower (SLVT to LVT to RVT), which keeps
# their footprints and wires, wherever their outputs keep 60 ps of setup.
# This session holds both corners, and OpenSTA then reads some fast-corner
# hold paths better than sign-off does one corner at a time (run P08:
# ev_record[74] to u_intake.record_q[74] at +0.2 ps here and -0.6 ps alone
# at FF), so every path under 3 ps is taken.
set buffer_swaps 0
for {set round 0} {$round < 3} {incr round} {
    # The path list is read whole before any pin's setup slack is asked
    # for, since that query updates the timing under the paths.
    set candidates {}
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 3.0] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                continue
            }
            dict set candidates [get_full_name $pin] 1
        }
    }
    set slower_cells {}
    foreach name [dict keys $candidates] {
        set pin [get_pins $name]
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[regexp {^((?:BUF|HB)\w+)_ASAP7_75t_(SL|L)$} $master -> size flavour]
            && [get_property $pin slack_max] >= 60} {
            dict set slower_cells [get_full_name $cell] ${size}_ASAP7_75t_[dict get $slower $flavour]
        }
    }
    dict for {inst master} $slower_cells {
        replace_cell $inst $master
    }
    incr buffer_swaps [dict size $slower_cells]
    if {![dict size $slower_cells]} {
        break
    }
}
puts "eco: $buffer_swaps data-path buffers taken one Vt slower for hold"

# Slew: the driver of each net with a pin over 310 ps, 3% under the
# Liberty limit of 320 ps, is taken one Vt faster (RVT to LVT to SLVT),
# which keeps its footprint and wires, where its output keeps 10 ps of
# hold slack. Run P06's sign-off found 12 pins up to 334 ps on a net that
# the repair on global routes had passed.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 4
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "max slew*" $line] || [string match "Pin *" $line]
            || [string match "---*" $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> pin]} {
            error "eco: unparsed slew report line: $line"
        }
        lappend pins $pin
    }
    return [lsort -unique $pins]
}
set_max_transition 310 [current_design]
set faster {R L L SL}
set slew_swaps 0
for {set round 0} {$round < 3} {incr round} {
    set drivers {}
    foreach pin [slew_violators] {
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $pin]] \
                            -filter "direction==output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    set swapped 0
    foreach inst [dict keys $drivers] {
        set cell [get_cells $inst]
        set master [get_property $cell ref_name]
        if {[[sta::sta_to_db_inst $cell] isDoNotTouch] || ![regexp {^(.+_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
            continue
        }
        set hold [get_property [lindex [get_pins -of_objects $cell -filter "direction==output"] 0] slack_min]
        if {![string is double -strict $hold] || $hold < 10} {
            continue
        }
        replace_cell $inst $stem[dict get $faster $flavour]
        incr swapped
    }
    incr slew_swaps $swapped
    if {!$swapped} {
        break
    }
}
set slew_left [llength [slew_violators]]
puts "eco: $slew_swaps drivers taken one Vt faster for slew, $slew_left pins over 310 ps left"

# New and resized cells need an incremental detailed route, which reroutes
# the whole block at about 40 GB (run record P06). They are made only when
# ECO_NEW_CELLS is 1, and the round is then routed by eco_route.tcl.
set new_cells [expr {[info exists ::env(ECO_NEW_CELLS)] && $::env(ECO_NEW_CELLS)}]
puts "eco: new and resized cells [expr {$new_cells ? {allowed} : {not allowed, Vt swaps only}}]"
if {$new_cells} {

# Slew, capacitance and fanout
repair_design -slew_margin 5 -cap_margin 5

# The forwarded clocks are clock nets, which repair_design leaves alone, so
# each port buffer is sized here to the smallest buffer that keeps its pin
# under the south-pin transition limit at SS, with 4 ps left for the new
# wires.
set port_slew_target 36.0
set port_buffer_sizes {BUFx4 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
proc port_slew {port} {
    return [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
}
for {set group 0} {$group < 4} {incr group} {
    set port [get_ports "fwd_clk\[$group\]"]
    set driver [[[$block findBTerm "fwd_clk\[$group\]"] getNet] getFirstOutput]
    set inst [$driver getInst]
    set name [$inst getName]
    set original [[$inst getMaster] getName]
    set slew [port_slew $port]
    if {$slew <= $port_slew_target} {
        puts [format "eco: fwd_clk\[%d\] %.1f ps from %s" $group $slew $original]
        continue
    }
    if {![regexp {^(BUFx\w+)_(ASAP7_75t_\w+)$} $original -> size flavour]} {
        error "eco: fwd_clk\[$group\] is driven by $original, not a buffer"
    }
    set chosen ""
    foreach candidate [lrange $port_buffer_sizes [expr {[lsearch $port_buffer_sizes $size] + 1}] end] {
        replace_cell $name ${candidate}_$flavour
        set chosen ${candidate}_$flavour
        if {[port_slew $port] <= $port_slew_target} {
            break
        }
    }
    puts [format "eco: fwd_clk\[%d\] %.1f ps from %s, %.1f ps from %s" $group $slew $original [port_slew $port] $chosen]
    if {[port_slew $port] > $port_slew_target} {
        error "eco: no port buffer keeps fwd_clk\[$group\] under $port_slew_target ps"
    }
}

# Hold
repair_timing -hold -hold_margin 5 -max_buffer_percent 1
}

# ===========================================================================
# Placement of new and resized cells
# ===========================================================================

# Cells that kept their place and footprint are locked while the new and
# resized ones are legalized, so that only those move.
set locked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[dict exists $placement_before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lrange [dict get $placement_before $name] 0 1] eq [list [$master getWidth] [$master getHeight]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
unset_dont_touch $lane_clock_nets
check_placement -verbose

# Nets with a new pin list or a pin on a new, moved or resized cell
set touched {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set now [list [$master getWidth] [$master getHeight] [$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {![dict exists $placement_before $name] || [dict get $placement_before $name] ne $now} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [is_signal $net]} {
                dict set touched [$net getName] 1
            }
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[is_signal $net] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
        dict set touched $name 1
    }
}

global_route -end_incremental

foreach {net wire} $detached {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: [dict size $touched] nets touched, wires of $rerouted destroyed"

# Every net that the round did not touch must still be routed.
set unwired [unwired_nets $touched]
puts "eco: $unwired untouched signal nets without wires, $unwired_before before the round"
if {$unwired > $unwired_before} {
    error "eco: the round took the wires off [expr {$unwired - $unwired_before}] nets that it did not touch"
}
write_db $::env(OUTPUT_DB)
