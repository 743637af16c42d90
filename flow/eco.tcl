# ---------------------------------------------------------------------------
# eco.tcl : timing and slew repair round on the routed tgen
# ---------------------------------------------------------------------------

source flow/corners.tcl
source flow/extraction.tcl

# Hold margin of the ECO's swaps. This session holds both corners, and
# OpenSTA then reads some fast-corner hold paths better than sign-off does
# one corner at a time (run P08: ev_record[74] to u_intake.record_q[74] at
# +0.2 ps here and -0.6 ps alone at FF), so every path under 3 ps is taken.
set eco_hold_margin 3.0

# ===========================================================================
# Shift-mode hold paths, in a session of their own
# ===========================================================================

# The ECO session below times functional mode. Shift mode has constraints
# of its own, so its hold paths under the margin are found by this script
# in sessions of their own, with the same database and parasitics and one
# corner each, as sign-off times them: one line for each path, its slack,
# endpoint and the output pins along its data path from the startpoint.
# The flow's other sessions leave scan_en free in shift mode, since
# OpenSTA passes no rising edge through a channel clock gate whose clock
# arc carries the kit's condition (ENA) + (!ENA * SE) while SE is held at
# 1 (free_gate_controls). That times the channel clocks through another
# arc of the gate and moves the register that the port delays count from,
# the one nearest the mean clock arrival: the flow's reports put
# scan_in[9] above 3 ps of shift hold at FF, and run P08's sign-off, which
# holds scan_en at 1, at -0.7 ps. These sessions therefore read copies of
# the kit's sequential libraries without that condition, written to the
# stage folder, and the shift constraints as they are.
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
        error "eco_shift: no clock gate condition in $library"
    }
    set output [open $copy w]
    puts -nonewline $output [join $kept "\n"]
    close $output
    return $copy
}

if {[info exists ::env(ECO_SHIFT_PATHS)]} {
    set corner $::env(ECO_SHIFT_CORNER)
    set ::loaded_corners [list $corner]
    read_db $::env(INPUT_DB)
    define_corners $corner
    suppress_message STA 1111
    suppress_message STA 1140
    suppress_message STA 1212
    foreach library $::platform([string toupper $corner]_LIB_FILES) {
        if {[string match *_SEQ_* [file tail $library]]} {
            set library [unconditioned_copy $library [file join $::env(STAGE_DIR) liberty]]
        }
        read_liberty -corner $corner $library
    }
    source $::platform(SET_RC_TCL)
    read_layout_parasitics $::env(ECO_SHIFT_SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/tgen_shift.sdc
    report_corners eco_shift
    set handle [open $::env(ECO_SHIFT_PATHS) w]
    set count 0
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $eco_hold_margin] {
        set pins {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
                lappend pins [get_full_name $pin]
            }
        }
        set slack [get_property $path slack]
        puts $handle [list $slack [get_full_name [get_property $path endpoint]] $pins]
        incr count
    }
    close $handle
    puts "eco_shift: $count shift-mode hold paths under $eco_hold_margin ps"
    exit
}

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

# First-metal landings of a wire: each first-metal point and each via that
# ends on first metal, as boxes {x0 y0 x1 y1} in database units with the
# via's first-metal enclosure, and a flag that tells a via from a point.
proc wire_landings {wire} {
    set landings {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set point {}
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
        } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint]
            if {$layer eq "M1"} {
                lassign $point x y
                lappend landings [list $x $y $x $y 0]
            }
        } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
            set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            set bottom [[$via getBottomLayer] getName]
            set top [[$via getTopLayer] getName]
            if {$bottom eq "M1" && [llength $point] >= 2} {
                lassign $point x y
                foreach box [$via getBoxes] {
                    set box_layer [$box getTechLayer]
                    if {$box_layer ne "NULL" && [$box_layer getName] eq "M1"} {
                        lappend landings [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] 1]
                    }
                }
            }
            set layer [expr {$layer eq $bottom ? $top : $bottom}]
        } elseif {$op == $::odb::dbWireDecoder_RECT} {
            if {$layer eq "M1"} {
                return {unknown}
            }
        }
    }
    return $landings
}

# First-metal shapes of a master as {TERMINAL x0 y0 x1 y1}, TERMINAL being
# empty for an obstruction
proc master_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M1"} {
                    lappend shapes [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M1"} {
            lappend shapes [list "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}

# SHAPES cut to the box WINDOW {x0 y0 x1 y1}, those that reach into it
# only, in a sorted list
proc clipped_shapes {shapes window} {
    lassign $window wx0 wy0 wx1 wy1
    set clipped {}
    foreach shape $shapes {
        lassign $shape owner sx0 sy0 sx1 sy1
        set x0 [expr {max($sx0, $wx0)}]
        set y0 [expr {max($sy0, $wy0)}]
        set x1 [expr {min($sx1, $wx1)}]
        set y1 [expr {min($sy1, $wy1)}]
        if {$x0 < $x1 && $y0 < $y1} {
            lappend clipped [list $owner $x0 $y0 $x1 $y1]
        }
    }
    return [lsort $clipped]
}

# Whether INST can become MASTER in place with its wires kept: MASTER has
# the same size, every first-metal landing of the wires of its signal pins
# within the cell lies on a shape of the same pin of MASTER, and around
# each landing, to the first-metal spacing beyond it, MASTER has the same
# first-metal shapes as the cell's present master, so that the metal that
# the router checked there is unchanged. Run P09 required only the
# spacing to other pins and obstructions, and its sign-off found a notch
# of first metal where a via enclosure, placed for BUFx2's longer output
# stub, overhung HB2xp67's shorter one (hold19590). The wires are those
# detached for the repair (WIRES, net name to wire).
proc wires_fit {inst master_name wires} {
    set db_inst [[ord::get_db_block] findInst $inst]
    set master [[ord::get_db] findMaster $master_name]
    if {$db_inst eq "NULL" || $master eq "NULL"} {
        return 0
    }
    set old [$db_inst getMaster]
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
        return 0
    }
    set orient [$db_inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        return 0
    }
    set spacing [[[[ord::get_db] getTech] findLayer M1] getSpacing]
    set box [$db_inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    set shapes [master_shapes $master]
    set old_shapes [master_shapes $old]
    foreach iterm [$db_inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![is_signal $net]} {
            continue
        }
        set terminal [[$iterm getMTerm] getName]
        if {![dict exists $wires [$net getName]]} {
            continue
        }
        set landings [wire_landings [dict get $wires [$net getName]]]
        if {$landings eq "unknown"} {
            return 0
        }
        foreach landing $landings {
            lassign $landing ax0 ay0 ax1 ay1 is_via
            if {$ax1 < $x0 || $ax0 > $x0 + $width || $ay1 < $y0 || $ay0 > $y0 + $height} {
                continue
            }
            # Into the master's frame
            set xs [list [expr {$ax0 - $x0}] [expr {$ax1 - $x0}]]
            set ys [list [expr {$ay0 - $y0}] [expr {$ay1 - $y0}]]
            if {$orient in {MY R180}} {
                set xs [lmap x $xs {expr {$width - $x}}]
            }
            if {$orient in {MX R180}} {
                set ys [lmap y $ys {expr {$height - $y}}]
            }
            set lx0 [tcl::mathfunc::min {*}$xs]
            set lx1 [tcl::mathfunc::max {*}$xs]
            set ly0 [tcl::mathfunc::min {*}$ys]
            set ly1 [tcl::mathfunc::max {*}$ys]
            set cx [expr {($lx0 + $lx1) / 2}]
            set cy [expr {($ly0 + $ly1) / 2}]
            set on_pin 0
            foreach shape $shapes {
                lassign $shape owner sx0 sy0 sx1 sy1
                if {$owner eq $terminal && $cx >= $sx0 && $cx <= $sx1 && $cy >= $sy0 && $cy <= $sy1} {
                    set on_pin 1
                }
            }
            if {!$on_pin} {
                return 0
            }
            set window [list [expr {$lx0 - $spacing}] [expr {$ly0 - $spacing}] \
                             [expr {$lx1 + $spacing}] [expr {$ly1 + $spacing}]]
            if {[clipped_shapes $shapes $window] ne [clipped_shapes $old_shapes $window]} {
                return 0
            }
        }
    }
    return 1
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
# A path whose buffers are all RVT already, such as the scan-input paths
# that the tree stage's hold repair built of BUFx2 (run P08's sign-off:
# scan_in[9] at -0.7 ps in shift mode at FF), gets one of them, the last
# that qualifies, changed to the delay buffer HB2xp67 of the same size,
# about 10 ps slower at FF, where the buffer's wires land on the delay
# buffer's pins as they are (wires_fit), so that no wire changes; a path
# with no such buffer is left as it is. The platform keeps the x0.67
# cells out of synthesis and repair, for their pin access; here the wires
# are in place already.
set wires_detached {}
foreach {net wire} $detached {
    dict set wires_detached [$net getName] $wire
}
set delay_buffer {BUFx2_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
set delay_swaps 0
set delay_refused 0

# Swaps for one hold path given by the output pins along it: the Vt swaps,
# and where there are none, or ALSO_DELAY is 1, one delay buffer, as
# {instance master} pairs
proc hold_swaps_for {pins wires {also_delay 0}} {
    global slower delay_buffer delay_refused
    set swaps {}
    set delays {}
    foreach name $pins {
        set pin [get_pins $name]
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[get_property $pin slack_max] < 60} {
            continue
        }
        if {[regexp {^((?:BUF|HB)\w+)_ASAP7_75t_(SL|L)$} $master -> size flavour]} {
            dict set swaps [get_full_name $cell] ${size}_ASAP7_75t_[dict get $slower $flavour]
        } elseif {$master eq [lindex $delay_buffer 0]} {
            set delays [linsert $delays 0 [get_full_name $cell]]
        }
    }
    if {![dict size $swaps] || $also_delay} {
        foreach delay $delays {
            if {[wires_fit $delay [lindex $delay_buffer 1] $wires]} {
                dict set swaps $delay [lindex $delay_buffer 1]
                break
            }
            incr delay_refused
        }
    }
    return $swaps
}

set buffer_swaps 0
for {set round 0} {$round < 3} {incr round} {
    # The paths are read whole before any pin's setup slack is asked for,
    # since that query updates the timing under the paths.
    set paths {}
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $eco_hold_margin] {
        set pins {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
                lappend pins [get_full_name $pin]
            }
        }
        lappend paths $pins
    }
    set swaps {}
    foreach pins $paths {
        set swaps [dict merge $swaps [hold_swaps_for $pins $wires_detached]]
    }
    dict for {inst master} $swaps {
        if {[string match HB2xp67* $master]} {
            incr delay_swaps
        } else {
            incr buffer_swaps
        }
        replace_cell $inst $master
    }
    if {![dict size $swaps]} {
        break
    }
}
puts "eco: $buffer_swaps data-path buffers taken one Vt slower and $delay_swaps changed to delay buffers for functional hold"

# Shift-mode hold paths under the margin, timed in a session of their own
# on the database as the ECO found it, take the same swaps, the Vt swaps
# and a delay buffer together, since that session is not timed again.
# Those swaps only slow buffers, which delays no clock, shift mode has a
# 10 ns period, and each keeps 60 ps of functional setup at its output.
set ::env(ECO_SHIFT_SPEF) $stage_dir/reports/eco_before.spef
set shift_paths {}
foreach corner {slow fast} {
    set ::env(ECO_SHIFT_CORNER) $corner
    set ::env(ECO_SHIFT_PATHS) $stage_dir/reports/eco_shift_paths_$corner.txt
    exec openroad -no_init -no_splash -threads 4 -exit flow/eco.tcl > $stage_dir/logs/eco_shift_$corner.log 2>@1
    puts [string trim [exec grep {^eco_shift} $stage_dir/logs/eco_shift_$corner.log]]
    set handle [open $::env(ECO_SHIFT_PATHS)]
    set shift_paths [concat $shift_paths [split [read -nonewline $handle] "\n"]]
    close $handle
}
unset ::env(ECO_SHIFT_PATHS) ::env(ECO_SHIFT_CORNER)
set shift_swaps {}
foreach line $shift_paths {
    lassign $line slack endpoint pins
    set shift_swaps [dict merge $shift_swaps [hold_swaps_for $pins $wires_detached 1]]
}
set shift_vt 0
set shift_delay 0
dict for {inst master} $shift_swaps {
    if {[get_property [get_cells $inst] ref_name] eq $master} {
        continue
    }
    if {[string match HB2xp67* $master]} {
        incr shift_delay
    } else {
        incr shift_vt
    }
    replace_cell $inst $master
}
puts "eco: [llength $shift_paths] shift-mode hold paths under $eco_hold_margin ps, $shift_vt buffers taken one Vt slower and $shift_delay changed to delay buffers"
puts "eco: $delay_refused buffers passed over for a delay buffer, their wires not landing on its pins"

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
