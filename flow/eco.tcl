# ---------------------------------------------------------------------------
# eco.tcl : timing and slew repair round on the routed tgen
# ---------------------------------------------------------------------------

source flow/corners.tcl
source flow/extraction.tcl
source flow/signoff_session.tcl

# Margins of the ECO's swaps and delay cells. Sign-off times each mode and
# corner in a session of its own, and the ECO's hold repair is judged in
# sessions like those (below); every path under 6 ps there is taken. The
# block's own aim is +3 ps of hold and +5 ps of setup at SS at sign-off,
# so the margins leave room for the new wires and the matching step that
# follow (run P10 ended at +2.5 ps of hold from an ECO margin of 3 ps).
set eco_hold_margin  6.0
set eco_setup_margin 10.0

# ===========================================================================
# Hold paths as sign-off times them, in sessions of their own
# ===========================================================================

# The ECO session below holds both corners and leaves free the mode pin
# that holds a clock gate (free_gate_controls). Both change the hold that
# it reads on port inputs:
# - With both corners loaded, OpenSTA reads some fast-corner hold paths
#   better than one corner alone does (run P08: ev_record[74] to
#   u_intake.record_q[74] at +0.2 ps in the two-corner session and -0.6 ps
#   alone at FF).
# - OpenSTA passes no rising edge through a channel clock gate whose clock
#   arc carries the kit's condition (ENA) + (!ENA * SE) while SE is held at
#   1. The flow's sessions therefore leave scan_en free in shift mode and
#   test_mode free in func mode, which times the gated clocks through
#   another arc of the gate and moves the register that the port delays
#   count from, the one nearest the mean clock arrival. Run P08's sign-off,
#   which holds the mode pins, read scan_in[9] at -0.7 ps of shift hold at
#   FF where the flow read more than 3 ps; a clean build of commit b22f8a7
#   read -5.7 ps (func) and -6.8 ps (shift) on the same port, which its
#   two-corner functional session did not show at all.
# The hold paths under the margin are therefore found by this script in
# sessions of their own, one mode and one corner each, with the database
# as the repair has left it, the extracted parasitics, the mode's
# constraints as they are, and copies of the kit's sequential libraries
# without that condition, written to the stage folder: one line for each
# path, with its slack, its endpoint, the output pins along its data path
# and the input pins along it after the startpoint. Each session writes
# its library copies to a folder of its own, since they run side by side.
if {[info exists ::env(ECO_SESSION_PATHS)]} {
    set mode $::env(ECO_SESSION_MODE)
    set corner $::env(ECO_SESSION_CORNER)
    open_signoff_session $::env(ECO_SESSION_DB) $::env(ECO_SESSION_SPEF) $mode $corner \
        [file join $::env(STAGE_DIR) liberty ${mode}_$corner]
    report_corners "eco_session $mode"
    set handle [open $::env(ECO_SESSION_PATHS) w]
    set count 0
    set worst ""
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $eco_hold_margin] {
        set outputs {}
        set inputs {}
        foreach point [lrange [get_property $path points] 1 end] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            if {[get_property $pin direction] eq "output"} {
                lappend outputs [get_full_name $pin]
            } elseif {[get_property $pin direction] eq "input"} {
                lappend inputs [get_full_name $pin]
            }
        }
        set slack [get_property $path slack]
        puts $handle [list $slack [get_full_name [get_property $path endpoint]] $outputs $inputs]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        incr count
    }
    close $handle
    puts "eco_session: $mode $corner, $count hold paths under $eco_hold_margin ps[expr {$count ? ", worst $worst ps" : ""}]"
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
repair_timing -setup -setup_margin $eco_setup_margin -max_passes 1000 -sequence vt_swap \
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

# Hold as sign-off times it: the database as the repair has left it is
# written to the stage folder, timed in a session for each mode and corner
# (the sessions above, four at a time), and each path under the margin
# takes the swaps of hold_swaps_for, the Vt swaps and a delay buffer
# together. Those swaps only slow buffers on data paths, which delays no
# clock; shift mode has a 10 ns period, and each swap keeps 60 ps of
# functional setup at its output. A path that no swap can slow any more
# gets a hold buffer (HOLD_CELL) in front of one input pin along it, the
# nearest to the endpoint whose setup slack keeps 100 ps, 60 ps and the
# buffer's delay at SS with room to spare; the new cells and the nets that
# they cut are routed by the next stage (eco_route.tcl). The sessions
# read the parasitics extracted before the round, which hold no wires for
# the new nets and no longer match the nets that a hold buffer cut; their
# delays then read short, so the next round's hold on those paths reads
# worse than it will be. The serializer outputs are left to the next
# step, which matches them one corner at a time.
set hold_cell BUFx2_ASAP7_75t_R
set hold_setup_keep 100.0
set ::env(ECO_SESSION_SPEF) $stage_dir/reports/eco_before.spef
set ::env(ECO_SESSION_DB) $stage_dir/reports/eco_session.odb

# The hold paths under the margin in every mode and corner, as lines of
# the sessions, for round ROUND
proc signoff_hold_paths {round} {
    global stage_dir
    write_db $::env(ECO_SESSION_DB)
    set script "pids=\"\"\n"
    set files {}
    foreach mode {func shift} {
        foreach corner {slow fast} {
            set paths $stage_dir/reports/eco_paths_${round}_${mode}_$corner.txt
            set log $stage_dir/logs/eco_session_${round}_${mode}_$corner.log
            file delete $paths
            append script "ECO_SESSION_MODE=$mode ECO_SESSION_CORNER=$corner ECO_SESSION_PATHS=$paths\
                openroad -no_init -no_splash -threads 3 -exit flow/eco.tcl > $log 2>&1 &\n"
            append script "pids=\"\$pids \$!\"\n"
            lappend files $paths $log
        }
    }
    append script "status=0\nfor pid in \$pids; do wait \$pid || status=1; done\nexit \$status\n"
    if {[catch {exec bash -c $script} message]} {
        error "eco: a hold session of round $round failed ($message), see $stage_dir/logs"
    }
    set lines {}
    foreach {paths log} $files {
        set summary [exec grep {^eco_session: .* hold paths under} $log]
        puts "eco: round $round, [string range [string trim $summary] 13 end]"
        set handle [open $paths]
        foreach line [split [read -nonewline $handle] "\n"] {
            if {[llength $line] != 4} {
                error "eco: unparsed line in $paths: $line"
            }
            if {![string match {ser_data\[*} [lindex $line 1]]} {
                lappend lines $line
            }
        }
        close $handle
    }
    return $lines
}

# The input pin along a path (INPUTS, from the startpoint on) in front of
# which a hold buffer goes: the nearest to the endpoint whose setup slack
# keeps HOLD_SETUP_KEEP, driven by a cell, and not on a clock net
proc hold_buffer_pin {inputs} {
    global hold_setup_keep
    foreach name [lreverse $inputs] {
        set pin [get_pins $name]
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack < $hold_setup_keep} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
            continue
        }
        return $name
    }
    return ""
}

set session_vt 0
set session_delay 0
set hold_buffers {}
set hold_rounds 4
for {set round 0} {$round <= $hold_rounds} {incr round} {
    set lines [signoff_hold_paths $round]
    if {![llength $lines] || $round == $hold_rounds} {
        break
    }
    set swaps {}
    set bare {}
    foreach line $lines {
        lassign $line slack endpoint outputs inputs
        set found {}
        dict for {inst master} [hold_swaps_for $outputs $wires_detached 1] {
            if {[get_property [get_cells $inst] ref_name] ne $master} {
                dict set found $inst $master
            }
        }
        if {[dict size $found]} {
            set swaps [dict merge $swaps $found]
        } else {
            lappend bare $line
        }
    }
    dict for {inst master} $swaps {
        if {[string match HB2xp67* $master]} {
            incr session_delay
        } else {
            incr session_vt
        }
        replace_cell $inst $master
    }
    set buffered {}
    foreach line $bare {
        lassign $line slack endpoint outputs inputs
        set name [hold_buffer_pin $inputs]
        if {$name eq ""} {
            puts "eco: no pin takes a hold buffer on the path to $endpoint ($slack ps)"
            continue
        }
        if {[dict exists $buffered $name]} {
            continue
        }
        dict set buffered $name 1
        set pin [get_pins $name]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
        set index [llength $hold_buffers]
        # insert_buffer makes the names unique by a suffix of its own.
        insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $name] \
            -buffer_cell $hold_cell -buffer_name eco_hold$index -net_name eco_hold_net$index \
            -location [list [microns $x] [microns $y]]
        lappend hold_buffers $name
        puts [format "eco: hold buffer in front of %s (%s ps at %s)" $name $slack $endpoint]
    }
    if {![dict size $swaps] && ![dict size $buffered]} {
        break
    }
}
set left [llength $lines]
puts "eco: hold as sign-off times it, $session_vt buffers taken one Vt slower, $session_delay changed to delay buffers, [llength $hold_buffers] hold buffers added, $left paths under $eco_hold_margin ps left"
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

# The resizer's repairs make many new and resized cells, whose incremental
# detailed route rerouted the whole block at about 40 GB and had not
# converged after 52 minutes (run P06's record). They run only when
# ECO_NEW_CELLS is 1.
set new_cells [expr {[info exists ::env(ECO_NEW_CELLS)] && $::env(ECO_NEW_CELLS)}]
puts "eco: resizer repairs [expr {$new_cells ? {run} : {not run}}]"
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
