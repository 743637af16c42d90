# ---------------------------------------------------------------------------
# eco_fix.tcl : threshold-voltage swaps and sizes on the ECO's routed database
# ---------------------------------------------------------------------------

# The edit judges the changed registers' paths with estimated parasitics,
# which read the base's routed nets and the new nets' long wires short
# (Cowfish-TGEN specification, section 8.3). This stage times the routed
# database as sign-off does, on its own extraction, and mends what the
# extracted layout misses. It swaps the threshold voltage of cells on the
# failing paths: the ASAP7 flavours L, R and SL of a cell have the same
# outline, pins and obstructions but for the implant layer, so a swap moves
# no cell and no wire. Registers and clock-tree cells keep their flavour.
#
# In order:
#   * every pin over the slew limit at SS gets its driver swapped to SL;
#   * every changed register whose worst setup path at SS keeps less than
#     the aim gets, one at a time, the swap to SL on that path that gains
#     the most, until the aim is met or no swap gains;
#   * every hold path of those registers and of the drivers that the ECO
#     loads that keeps less than the aim at FF gets, one at a time, the swap
#     to a slower flavour on that path that gains the most while no setup
#     path through the cell falls under the aim;
#   * a new cell of the ECO that still drives a load over the slew limit is
#     sized up, placed again with every other cell locked, and the nets on
#     it and the routed nets over its new outline lose their wires for the
#     route stage that follows;
#   * no swap may leave a hold path through the swapped cell under the aim
#     (or under its value before, where that was lower).
# The stage fails when any path of eco/eco_paths.tcl or any slew still
# misses, so the extracted check after the final layout judges a mended
# layout only. ECO_FIX_SPEF, if set, is read in place of the extraction.

source flow/corners.tcl
source flow/extraction.tcl
source flow/signoff_session.tcl
source eco/eco_paths.tcl
source eco/eco_resize.tcl

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir/reports

# Both corners, with sign-off's copies of the sequential libraries and the
# functional constraints as they are
set ::loaded_corners {slow fast}
read_db $::env(INPUT_DB)
define_corners slow fast
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
foreach corner {slow fast} {
    foreach library $::platform([string toupper $corner]_LIB_FILES) {
        if {[string match *_SEQ_* [file tail $library]]} {
            set library [unconditioned_copy $library $stage_dir/liberty/$corner]
        }
        read_liberty -corner $corner $library
    }
}
source $::platform(SET_RC_TCL)
if {[info exists ::env(ECO_FIX_SPEF)]} {
    set spef $::env(ECO_FIX_SPEF)
} else {
    set spef $stage_dir/route.spef
    extract_layout $spef
}
read_layout_parasitics $spef
set ::clock_tree_built 1
read_sdc constraints/tgen_func.sdc
source $::env(ECO_CONES)
lassign [cone_pins] registers through

set block [ord::get_db_block]
set db    [ord::get_db]

# ===========================================================================
# Flavours
# ===========================================================================

proc flavour_of {master} {
    if {[regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $master -> stem flavour]} {
        return [list $stem $flavour]
    }
    return {}
}

proc allowed_master {name} {
    foreach pattern $::platform(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return [expr {[[ord::get_db] findMaster $name] ne "NULL"}]
}

# Clock-tree cells and registers keep their flavour: the frozen clock tree
# is compared cell by cell, and a register's swap moves its clock pin's
# timing on every path that it starts.
proc swappable {inst_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        return 0
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || ![llength [flavour_of [$master getName]]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

# Same outline and pin shapes, or no swap
proc same_footprint {a b} {
    set ma [[ord::get_db] findMaster $a]
    set mb [[ord::get_db] findMaster $b]
    if {[$ma getWidth] != [$mb getWidth] || [$ma getHeight] != [$mb getHeight]} {
        return 0
    }
    foreach mterm [$ma getMTerms] {
        set other [$mb findMTerm [$mterm getName]]
        if {$other eq "NULL"} {
            return 0
        }
        set boxes_a {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes_a [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set boxes_b {}
        foreach mpin [$other getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes_b [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[lsort $boxes_a] ne [lsort $boxes_b]} {
            return 0
        }
    }
    return 1
}

proc flavoured {master flavour} {
    lassign [flavour_of $master] stem
    set name ${stem}_ASAP7_75t_$flavour
    if {![allowed_master $name] || ![same_footprint $master $name]} {
        return ""
    }
    return $name
}

set original_master {}
proc swap {inst_name master} {
    global original_master
    set inst [[ord::get_db_block] findInst $inst_name]
    if {![dict exists $original_master $inst_name]} {
        dict set original_master $inst_name [[$inst getMaster] getName]
    }
    replace_cell $inst_name $master
}

# ===========================================================================
# Timing helpers
# ===========================================================================

proc worst_path {pin delay corner} {
    set paths [find_timing_paths -to [get_pins $pin] -path_delay $delay -corner $corner \
                   -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "eco_fix: no [expr {$delay eq "max" ? "setup" : "hold"}] path into $pin at $corner"
    }
    return [lindex $paths 0]
}

# Slack in the session's time unit, ps, as eco/eco_paths.tcl reads it
proc path_slack {path} {
    return [get_property $path slack]
}

proc slack_ps {pin delay corner} {
    return [path_slack [worst_path $pin $delay $corner]]
}

# Cells on a path that may be swapped
proc path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        set name [get_full_name [get_cells -of_objects $pin]]
        if {$name ni $cells && [swappable $name]} {
            lappend cells $name
        }
    }
    return $cells
}

# Worst setup or hold slack through a cell's outputs over the corners, ps
# (the session's time unit)
proc output_slack {inst_name property} {
    set worst ""
    foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"] {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

set log [open $stage_dir/reports/swaps.txt w]
proc note {line} {
    puts $line
    puts $::log $line
}

register_paths routed {slow fast} $registers $through $stage_dir/reports/paths_routed.txt

# ===========================================================================
# Slew
# ===========================================================================

# Pins over the slew limit, as {pin limit slew} in ps
proc slew_violators {corner} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin limit slew]} {
            lappend found [list $pin $limit $slew]
        } elseif {[string match *VIOLATED* $line]} {
            error "eco_fix: unparsed slew line: $line"
        }
    }
    return $found
}

set slew_swaps 0
foreach violator [slew_violators slow] {
    lassign $violator pin limit slew
    set net [get_nets -of_objects [get_pins $pin]]
    set driver ""
    foreach other [get_pins -of_objects $net] {
        if {[get_property $other direction] eq "output"} {
            set driver [get_full_name [get_cells -of_objects $other]]
        }
    }
    if {$driver eq "" || ![swappable $driver]} {
        note "eco_fix: slew at $pin, its driver [expr {$driver eq "" ? "is a port" : "$driver may not be swapped"}]"
        continue
    }
    set master [get_property [get_cells $driver] ref_name]
    set fast [flavoured $master SL]
    if {$fast ne "" && $fast ne $master} {
        swap $driver $fast
        note "eco_fix: slew $driver from $master to $fast for $pin"
        incr slew_swaps
    }
}

# ===========================================================================
# Setup of the changed registers
# ===========================================================================

set setup_swaps 0
foreach register $registers {
    set pin $register/D
    while {[set slack [slack_ps $pin max slow]] < $eco_setup_aim} {
        set best_gain 0.1
        set best {}
        foreach cell [path_cells [worst_path $pin max slow]] {
            set master [get_property [get_cells $cell] ref_name]
            set fast [flavoured $master SL]
            if {$fast eq "" || $fast eq $master} {
                continue
            }
            swap $cell $fast
            set gain [expr {[slack_ps $pin max slow] - $slack}]
            swap $cell $master
            if {$gain > $best_gain} {
                set best_gain $gain
                set best [list $cell $master $fast]
            }
        }
        if {![llength $best]} {
            note [format "eco_fix: %s setup %.1f ps at SS, no swap gains" $pin $slack]
            break
        }
        lassign $best cell master fast
        swap $cell $fast
        note [format "eco_fix: setup %s from %s to %s, %s %.1f to %.1f ps at SS" $cell $master $fast $pin $slack [expr {$slack + $best_gain}]]
        incr setup_swaps
    }
}

# ===========================================================================
# Hold
# ===========================================================================

# A swap to a slower flavour must leave every setup path through the cell
# at the aim or above.
set slower {SL {L R} L {R} R {}}

# Hold slack at FF of a register's data pin or through a driver's pin, ps
proc hold_of {kind pin} {
    if {$kind eq "into"} {
        return [slack_ps $pin min fast]
    }
    set slack [get_property [get_pins $pin] slack_min]
    return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

# One swap on the worst hold path of PIN. The path object is read first,
# since the next path search or swap invalidates it.
proc mend_hold {kind pin path} {
    global slower eco_setup_aim
    set cells [path_cells $path]
    set slack [hold_of $kind $pin]
    set best_gain 0.1
    set best {}
    foreach cell $cells {
        set master [get_property [get_cells $cell] ref_name]
        lassign [flavour_of $master] stem flavour
        foreach other [dict get $slower $flavour] {
            set candidate [flavoured $master $other]
            if {$candidate eq ""} {
                continue
            }
            swap $cell $candidate
            set setup [output_slack $cell slack_max]
            set new_slack [hold_of $kind $pin]
            swap $cell $master
            if {($setup eq "" || $setup >= $eco_setup_aim) && $new_slack - $slack > $best_gain} {
                set best_gain [expr {$new_slack - $slack}]
                set best [list $cell $master $candidate]
            }
        }
    }
    if {![llength $best]} {
        note [format "eco_fix: hold %s %.1f ps at FF, no swap gains" $pin $slack]
        return 0
    }
    lassign $best cell master candidate
    swap $cell $candidate
    note [format "eco_fix: hold %s from %s to %s, %s %.1f to %.1f ps at FF" $cell $master $candidate $pin $slack [expr {$slack + $best_gain}]]
    return 1
}

set hold_swaps 0
foreach register $registers {
    set pin $register/D
    while {[hold_of into $pin] < $eco_hold_aim} {
        if {![mend_hold into $pin [worst_path $pin min fast]]} {
            break
        }
        incr hold_swaps
    }
}
foreach pin $through {
    for {set round 0} {$round < 8 && [hold_of through $pin] < $eco_hold_aim} {incr round} {
        set paths [find_timing_paths -through [get_pins $pin] -path_delay min -corner fast \
                       -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} {
            error "eco_fix: no hold path through $pin at fast"
        }
        if {![mend_hold through $pin [lindex $paths 0]]} {
            break
        }
        incr hold_swaps
    }
}

# ===========================================================================
# Drive of the slews left
# ===========================================================================

# A driver that is one of the ECO's own cells and still leaves a load over
# the limit is sized up: of the sizes and flavours of its function, the
# narrowest that brings every load of its net under 85% of the limit with
# the net's extracted wire, the fastest flavour among equals. The margin
# covers the wire's new end at the moved or wider cell.
proc equivalent_masters {master} {
    set drive {(x\d+(p\d+)?|xp\d+)(f)?_ASAP7_75t_(L|R|SL)}
    if {![regexp "^(.+?)$drive\$" $master -> stem]} {
        return {}
    }
    set found {}
    foreach library [[ord::get_db] getLibs] {
        foreach candidate [$library getMasters] {
            set name [$candidate getName]
            if {[regexp "^[string map {( \\( ) \\)} $stem]$drive\$" $name] && [allowed_master $name]} {
                lappend found [list [$candidate getWidth] [lsearch {SL L R} [lindex [flavour_of $name] 1]] $name]
            }
        }
    }
    return [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer $found]] {lindex $entry 2}]
}

proc load_slew {driver} {
    set worst 0
    foreach out [get_pins -of_objects [get_cells $driver] -filter "direction == output"] {
        foreach pin [get_pins -of_objects [get_nets -of_objects $out]] {
            if {[get_property $pin direction] eq "input"} {
                set slew [get_property $pin slew_max]
                if {![string is double -strict $slew]} {
                    error "eco_fix: no slew at [get_full_name $pin]"
                }
                set worst [expr {max($worst, $slew)}]
            }
        }
    }
    return $worst
}

set resized {}
foreach violator [slew_violators slow] {
    lassign $violator pin limit slew
    set net [get_nets -of_objects [get_pins $pin]]
    set driver ""
    foreach other [get_pins -of_objects $net] {
        if {[get_property $other direction] eq "output"} {
            set driver [get_full_name [get_cells -of_objects $other]]
        }
    }
    if {$driver eq "" || ![string match $::env(ECO_NAME)_* $driver] || [dict exists $resized $driver] || ![swappable $driver]} {
        continue
    }
    set master [get_property [get_cells $driver] ref_name]
    set chosen ""
    foreach candidate [equivalent_masters $master] {
        if {[[$db findMaster $candidate] getWidth] <= [[$db findMaster $master] getWidth]} {
            continue
        }
        swap $driver $candidate
        set worst [load_slew $driver]
        swap $driver $master
        if {$worst <= 0.85 * $limit} {
            set chosen $candidate
            break
        }
    }
    if {$chosen eq ""} {
        note "eco_fix: slew $pin [format %.1f $slew] ps, no size of $driver ($master) meets 85% of $limit ps"
        continue
    }
    dict set resized $driver [list $master $chosen]
}

# The sized cells are placed again, and their nets and the routed nets
# over their new outlines lose their wires for the ECO's route stage
# (eco/eco_resize.tcl).
if {[dict size $resized]} {
    set result [eco_resize_cells $resized 1]
    foreach box [dict get $result boxes] driver [dict keys $resized] {
        note "eco_fix: sized $driver from [lindex [dict get $resized $driver] 0] to [lindex [dict get $resized $driver] 1] for slew,\
              at [microns [lindex $box 0]] [microns [lindex $box 1]], load slew [format %.1f [load_slew $driver]] ps at SS with the old wire"
    }
    note "eco_fix: [dict size $resized] cells sized, [dict get $result fill_removed] fill cells under them removed,\
          wires of [llength [dict get $result rerouted]] nets of them and of [llength [dict get $result crossing]] nets over them destroyed for the route"
}

# ===========================================================================
# Checks
# ===========================================================================

# Hold through every swapped cell at FF: at the aim, or no worse than it
# was with the cell's first flavour
set hold_misses 0
dict for {cell master} $original_master {
    set now [get_property [get_cells $cell] ref_name]
    if {$now eq $master} {
        continue
    }
    set hold_now [output_slack $cell slack_min]
    swap $cell $master
    set hold_before [output_slack $cell slack_min]
    swap $cell $now
    if {$hold_now ne "" && $hold_now < $eco_hold_aim && ($hold_before eq "" || $hold_now < $hold_before - 0.05)} {
        note [format "eco_fix: %s (%s to %s) leaves hold at %.1f ps at FF, %.1f ps before" $cell $master $now $hold_now $hold_before]
        incr hold_misses
    }
}

set swapped 0
dict for {cell master} $original_master {
    set now [get_property [get_cells $cell] ref_name]
    if {$now ne $master} {
        incr swapped
        puts $log "swapped $cell $master $now"
    }
}
set slew_left [slew_violators slow]
foreach violator $slew_left {
    lassign $violator pin limit slew
    note "eco_fix: slew $slew ps over the limit of $limit ps at SS at $pin"
}
set missed [register_paths fixed {slow fast} $registers $through $stage_dir/reports/paths_fixed.txt]
note "eco_fix: $swapped cells swapped ($slew_swaps for slew, $setup_swaps for setup, $hold_swaps for hold, [dict size $resized] of them sized),\
      [llength $slew_left] slews over the limit, $missed paths miss the aims, $hold_misses swaps worsen hold under the aim"
close $log
if {[llength $slew_left] || $missed || $hold_misses} {
    error "eco_fix: the routed ECO still misses"
}
write_db $::env(OUTPUT_DB)
