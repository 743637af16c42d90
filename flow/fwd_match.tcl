# ---------------------------------------------------------------------------
# fwd_match.tcl : forwarded-clock matching on the routed tgen
# ---------------------------------------------------------------------------

source flow/corners.tcl
source flow/extraction.tcl

set stage_dir $::env(STAGE_DIR)
set groups    {0 1 2 3}

# Transition limit at the south pins and the flavours a swap may choose
set transition_limit 40.0
set flavours         {L R SL}

# The window is shared out towards the block's own aims for these ports
# at sign-off, +4 ps of setup at SS and +3 ps of hold at both corners:
# each branch is scored by the smaller of its setup and hold slack less
# these aims. Setup and hold together have only about 7.5 ps at SS
# (Specification, section 6.2), so the +5 ps setup aim of the other
# paths would leave hold short here.
set setup_aim {slow 4.0 fast 0.0}
set hold_aim  3.0

# The forwarded-clock branch of a group, from its port back to the net
# that it shares with the group's data registers. Each entry is the cell
# and the pin through which the clock enters it, port buffer first.
proc branch_cells {group} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "fwd_clk\[$group\]"] getNet]
    set cells {}
    set gate ""
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "fwd_match: net [$net getName] on the fwd_clk\[$group\] branch has no driver"
        }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        set clock_input ""
        foreach iterm $inputs {
            if {[llength $inputs] == 1 || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set clock_input $iterm
            }
        }
        if {$clock_input eq ""} {
            error "fwd_match: no clock input on [$inst getName] of the fwd_clk\[$group\] branch"
        }
        lappend cells [list [$inst getName] [[$driver getMTerm] getName]]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gate [$inst getName]
        }
        set net [$clock_input getNet]
        set loads [expr {[$net getITermCount] - 1 + [$net getBTermCount]}]
        if {$loads > 1} {
            break
        }
    }
    if {$gate eq ""} {
        error "fwd_match: the fwd_clk\[$group\] branch reaches the shared net [$net getName] without a clock gate"
    }
    return [list $cells [[[$net getFirstOutput] getInst] getName]]
}

# Masters of the other Vt flavours of a cell, as the flow may use them
proc flavour_masters {master} {
    if {![regexp {^(.+_ASAP7_75t_)(L|R|SL)$} $master -> stem current]} {
        return {}
    }
    set found {}
    foreach flavour $::flavours {
        set name $stem$flavour
        if {$flavour eq $current || [[ord::get_db] findMaster $name] eq "NULL"} {
            continue
        }
        set barred 0
        foreach pattern $::platform(DONT_USE_CELLS) {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred} {
            lappend found $flavour $name
        }
    }
    return $found
}

# The cells between a data bit's register and its port, port buffer first
proc bit_cells {bit} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "ser_data\[$bit\]"] getNet]
    set cells {}
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "fwd_match: net [$net getName] on ser_data\[$bit\] has no driver"
        }
        set inst [$driver getInst]
        set inputs {}
        set clocked 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
                if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    set clocked 1
                }
            }
        }
        if {$clocked} {
            break
        }
        if {[llength $inputs] != 1} {
            error "fwd_match: [$inst getName] on ser_data\[$bit\] is not a buffer or an inverter"
        }
        lappend cells [$inst getName]
        set net [[lindex $inputs 0] getNet]
    }
    return $cells
}

# ===========================================================================
# Measurement at one corner
# ===========================================================================

proc arrival_text {object} {
    sta::redirect_string_begin
    report_arrival -digits 3 $object
    return [sta::redirect_string_end]
}

# Early and late arrival of the rising clk_core edge at a pin, in ps
proc rise_arrival {pin} {
    set text [arrival_text [get_pins $pin]]
    foreach line [split $text "\n"] {
        if {[regexp {^\(clk_core \^\) r (\S+):(\S+) f} [string trim $line] -> early late]} {
            if {![string is double -strict $early] || ![string is double -strict $late]} {
                error "fwd_match: unparsed arrival at $pin: $line"
            }
            return [list $early $late]
        }
    }
    error "fwd_match: no rising clk_core edge at $pin"
}

proc port_transition {port} {
    return [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
}

# Worst setup and hold slack of a group's data pins, with the pin
proc group_slack {group} {
    set setup ""
    set hold ""
    for {set bit [expr {64 * $group}]} {$bit < 64 * ($group + 1)} {incr bit} {
        set port [get_ports "ser_data\[$bit\]"]
        set max [get_property $port slack_max]
        set min [get_property $port slack_min]
        if {![string is double -strict $max] || ![string is double -strict $min]} {
            error "fwd_match: ser_data\[$bit\] is not timed against fwd_clk$group"
        }
        if {$setup eq "" || $max < [lindex $setup 0]} {
            set setup [list $max "ser_data\[$bit\]"]
        }
        if {$hold eq "" || $min < [lindex $hold 0]} {
            set hold [list $min "ser_data\[$bit\]"]
        }
    }
    return [list $setup $hold]
}

# A session at one corner measures each group as sign-off times it, then
# the change that each Vt swap on the branch makes at the port buffer's
# output. The generated clock's latency is not updated within a session
# after a swap, so the swaps are judged by the arrival of clk_core at the
# port buffer and the slack is read again in a fresh session.
if {[info exists ::env(FWD_MATCH_CORNER)]} {
    set corner $::env(FWD_MATCH_CORNER)
    open_corner $::env(INPUT_DB) $corner
    read_mode func 1
    read_layout_parasitics $::env(FWD_MATCH_SPEF)

    set result {}
    foreach group $groups {
        lassign [branch_cells $group] cells shared
        set port [get_ports "fwd_clk\[$group\]"]
        lassign [lindex $cells 0] port_buffer port_pin
        set output $port_buffer/$port_pin
        lassign [group_slack $group] setup hold
        set clock [arrival_text $port]
        if {![regexp "\\(fwd_clk$group \\^\\) r (\\S+):(\\S+) f" $clock -> clock_early clock_late]} {
            error "fwd_match: no rising edge of fwd_clk$group at its pin"
        }
        dict set result $group setup $setup
        dict set result $group hold $hold
        dict set result $group clock [list $clock_early $clock_late]
        dict set result $group transition [port_transition $port]
        dict set result $group shared $shared

        lassign [rise_arrival $output] early late
        set slew [dict get $result $group transition]
        set options {}
        foreach cell $cells {
            set name [lindex $cell 0]
            set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
            set choices [list [list $master 0.0 0.0 0.0]]
            foreach {flavour other} [flavour_masters $master] {
                replace_cell $name $other
                lassign [rise_arrival $output] swapped_early swapped_late
                lappend choices [list $other [expr {$swapped_early - $early}] [expr {$swapped_late - $late}] \
                                     [expr {[port_transition $port] - $slew}]]
                replace_cell $name $master
            }
            lappend options [list $name $choices]
        }
        dict set result $group options $options

        # Each data bit's slack, and the change that each Vt swap of its
        # port buffer and inverter makes to it. Those cells keep their size
        # through the repairs (dont_touch), which a swap of flavour keeps.
        set bits {}
        for {set bit [expr {64 * $group}]} {$bit < 64 * ($group + 1)} {incr bit} {
            set data_port [get_ports "ser_data\[$bit\]"]
            set bit_setup [get_property $data_port slack_max]
            set bit_hold [get_property $data_port slack_min]
            set bit_slew [port_transition $data_port]
            set bit_options {}
            foreach name [bit_cells $bit] {
                set inst [[ord::get_db_block] findInst $name]
                set master [[$inst getMaster] getName]
                set choices [list [list $master 0.0 0.0 0.0]]
                set kept [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                foreach {flavour other} [flavour_masters $master] {
                    replace_cell $name $other
                    lappend choices [list $other [expr {[get_property $data_port slack_max] - $bit_setup}] \
                                         [expr {[get_property $data_port slack_min] - $bit_hold}] \
                                         [expr {[port_transition $data_port] - $bit_slew}]]
                    replace_cell $name $master
                }
                $inst setDoNotTouch $kept
                lappend bit_options [list $name $choices]
            }
            lappend bits [list $bit $bit_setup $bit_hold $bit_slew $bit_options]
        }
        dict set result $group bits $bits
        puts [format "fwd_match: %-4s group %d, setup %.1f ps, hold %.1f ps, %d cells from %s" \
                  $corner $group [lindex $setup 0] [lindex $hold 0] [llength $cells] $shared]
    }
    set file [open $::env(FWD_MATCH_RESULT) w]
    puts $file $result
    close $file
    exit
}

# ===========================================================================
# Matching step
# ===========================================================================

proc measure_corners {database spef tag} {
    set measured {}
    foreach corner {slow fast} {
        set result $::stage_dir/reports/fwd_match_${tag}_$corner.dict
        set log $::stage_dir/logs/fwd_match_${tag}_$corner.log
        file delete $result
        set ::env(INPUT_DB)         $database
        set ::env(FWD_MATCH_CORNER) $corner
        set ::env(FWD_MATCH_SPEF)   $spef
        set ::env(FWD_MATCH_RESULT) $result
        if {[catch {exec openroad -no_init -no_splash -threads 4 -exit flow/fwd_match.tcl > $log 2>@1}]} {
            error "fwd_match: the $corner session of $tag failed, see $log"
        }
        unset ::env(FWD_MATCH_CORNER)
        set file [open $result]
        dict set measured $corner [read $file]
        close $file
    }
    return $measured
}

proc extract_spef {database spef} {
    set ::env(INPUT_DB) $database
    set ::env(SPEF_OUTPUT) $spef
    exec openroad -no_init -no_splash -exit flow/extract_spef.tcl > $::stage_dir/logs/fwd_match_extract.log 2>@1
}

# Data bits that lead the group are slowed by Vt swaps of their port
# buffer and inverter, so that the group's spread, and with it the share of
# the window that the worst bits take, shrinks. A bit takes the combination
# that raises its worse hold slack of the two corners most, as long as its
# setup slack stays above the group's worst at both corners and its SS
# transition under the limit. Returns the swaps and the group's predicted
# worst hold at SS and at FF.
proc best_bit_swaps {measured group} {
    set slow_bits [dict get $measured slow $group bits]
    set fast_bits [dict get $measured fast $group bits]
    set slow_setup [lindex [dict get $measured slow $group setup] 0]
    set fast_setup [lindex [dict get $measured fast $group setup] 0]
    set picks {}
    set slow_hold ""
    set fast_hold ""
    foreach slow_bit $slow_bits fast_bit $fast_bits {
        lassign $slow_bit bit slow_bit_setup slow_bit_hold slew slow_options
        lassign $fast_bit fast_index fast_bit_setup fast_bit_hold fast_slew fast_options
        set combinations [list [list {} 0.0 0.0 0.0 0.0 0.0]]
        foreach slow_cell $slow_options fast_cell $fast_options {
            set next {}
            foreach combination $combinations {
                lassign $combination swaps slow_ds slow_dh fast_ds fast_dh dslew
                foreach slow_choice [lindex $slow_cell 1] fast_choice [lindex $fast_cell 1] {
                    lassign $slow_choice master s_ds s_dh s_dslew
                    lassign $fast_choice fast_master f_ds f_dh
                    if {$master ne $fast_master} {
                        error "fwd_match: the corner sessions list different flavours for [lindex $slow_cell 0]"
                    }
                    set more $swaps
                    if {$master ne [lindex [lindex $slow_cell 1] 0 0]} {
                        lappend more [list [lindex $slow_cell 0] $master]
                    }
                    lappend next [list $more [expr {$slow_ds + $s_ds}] [expr {$slow_dh + $s_dh}] \
                                      [expr {$fast_ds + $f_ds}] [expr {$fast_dh + $f_dh}] [expr {$dslew + $s_dslew}]]
                }
            }
            set combinations $next
        }
        set best [lindex $combinations 0]
        set best_hold [expr {min($slow_bit_hold, $fast_bit_hold)}]
        foreach combination $combinations {
            lassign $combination swaps slow_ds slow_dh fast_ds fast_dh dslew
            if {$slow_bit_setup + $slow_ds < $slow_setup || $fast_bit_setup + $fast_ds < $fast_setup
                || $slew + $dslew >= $::transition_limit} {
                continue
            }
            set hold [expr {min($slow_bit_hold + $slow_dh, $fast_bit_hold + $fast_dh)}]
            if {$hold > $best_hold + 0.2} {
                set best $combination
                set best_hold $hold
            }
        }
        lassign $best swaps slow_ds slow_dh fast_ds fast_dh
        set picks [concat $picks $swaps]
        set bit_slow_hold [expr {$slow_bit_hold + $slow_dh}]
        set bit_fast_hold [expr {$fast_bit_hold + $fast_dh}]
        if {$slow_hold eq "" || $bit_slow_hold < $slow_hold} {
            set slow_hold $bit_slow_hold
        }
        if {$fast_hold eq "" || $bit_fast_hold < $fast_hold} {
            set fast_hold $bit_fast_hold
        }
    }
    return [list $picks $slow_hold $fast_hold]
}

# Every combination of flavours on a branch is scored by the worse of setup
# and hold margin, less the aims, at the worse corner, from the changes
# measured one swap at a time. The sum of both corners' margins and then the fewest swaps break
# ties, and the SS transition must stay under its limit.
proc best_swaps {measured group holds} {
    set slow [dict get $measured slow $group]
    set fast [dict get $measured fast $group]
    set base {}
    foreach corner {slow fast} hold $holds {
        set figures [dict get $measured $corner $group]
        lappend base [lindex [dict get $figures setup] 0] $hold
    }
    set cells {}
    foreach slow_cell [dict get $slow options] fast_cell [dict get $fast options] {
        set choices {}
        foreach slow_choice [lindex $slow_cell 1] fast_choice [lindex $fast_cell 1] {
            lassign $slow_choice master slow_early slow_late slew
            lassign $fast_choice fast_master fast_early fast_late
            if {$master ne $fast_master} {
                error "fwd_match: the corner sessions list different flavours for [lindex $slow_cell 0]"
            }
            lappend choices [list $master $slow_early $slow_late $fast_early $fast_late $slew]
        }
        lappend cells [list [lindex $slow_cell 0] $choices]
    }

    # The search covers the ten cells nearest the port, 59,049 combinations.
    if {[llength $cells] > 10} {
        set cells [lrange $cells 0 9]
    }

    set ::best ""
    set ::best_key ""
    set transition [dict get $slow transition]
    combine $cells 0 {} [list 0.0 0.0 0.0 0.0 0.0] $base $transition
    return $::best
}

proc combine {cells index picks sums base transition} {
    if {$index == [llength $cells]} {
        lassign $base slow_setup slow_hold fast_setup fast_hold
        lassign $sums slow_early slow_late fast_early fast_late slew
        set slow_margin [expr {min($slow_setup + $slow_early - [dict get $::setup_aim slow], $slow_hold - $slow_late - $::hold_aim)}]
        set fast_margin [expr {min($fast_setup + $fast_early - [dict get $::setup_aim fast], $fast_hold - $fast_late - $::hold_aim)}]
        set swaps 0
        foreach pick $picks {
            if {[lindex $pick 2]} {
                incr swaps
            }
        }
        set legal [expr {$transition + $slew < $::transition_limit}]
        set key [list $legal [expr {min($slow_margin, $fast_margin)}] [expr {$slow_margin + $fast_margin}] [expr {-$swaps}]]
        if {$::best_key eq "" || [better $key $::best_key]} {
            set ::best_key $key
            set ::best [list $picks $slow_margin $fast_margin [expr {$transition + $slew}]]
        }
        return
    }
    lassign [lindex $cells $index] name choices
    set position 0
    foreach choice $choices {
        lassign $choice master slow_early slow_late fast_early fast_late slew
        set next {}
        foreach sum $sums change [list $slow_early $slow_late $fast_early $fast_late $slew] {
            lappend next [expr {$sum + $change}]
        }
        combine $cells [expr {$index + 1}] [concat $picks [list [list $name $master $position]]] $next $base $transition
        incr position
    }
}

# Margins within a quarter of a picosecond count as equal.
proc better {key best} {
    lassign $key legal margin total swaps
    lassign $best best_legal best_margin best_total best_swaps
    if {$legal != $best_legal} {
        return [expr {$legal > $best_legal}]
    }
    if {abs($margin - $best_margin) > 0.25} {
        return [expr {$margin > $best_margin}]
    }
    if {abs($total - $best_total) > 0.25} {
        return [expr {$total > $best_total}]
    }
    return [expr {$swaps > $best_swaps}]
}

# ===========================================================================
# Rounds
# ===========================================================================

set input_db  $::env(INPUT_DB)
set output_db $::env(OUTPUT_DB)
file mkdir $stage_dir/reports $stage_dir/logs

read_db $input_db
set block [ord::get_db_block]

set spef $stage_dir/reports/fwd_match_before.spef
extract_spef $input_db $spef

# Swaps keep every cell's layout, so one extraction serves each round, and
# the round's database is measured afresh, since predictions from single
# swaps do not add up exactly.
set rounds 3
set database $input_db
set before [measure_corners $database $spef round0]
set measured $before
set swapped {}
set bit_swapped {}
for {set round 1} {$round <= $rounds} {incr round} {
    set changes 0
    foreach group $groups {
        lassign [best_bit_swaps $measured $group] bit_picks slow_hold fast_hold
        foreach pick $bit_picks {
            lassign $pick name master
            set inst [$block findInst $name]
            set old [[$inst getMaster] getName]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster [[ord::get_db] findMaster $master]
            $inst setDoNotTouch $kept
            dict lappend bit_swapped $group "$name $old>$master"
            incr changes
        }
        lassign [best_swaps $measured $group [list $slow_hold $fast_hold]] picks slow_margin fast_margin transition
        foreach pick $picks {
            lassign $pick name master
            set inst [$block findInst $name]
            set old [[$inst getMaster] getName]
            if {$old ne $master} {
                $inst swapMaster [[ord::get_db] findMaster $master]
                dict lappend swapped $group "$name $old>$master"
                incr changes
            }
        }
        puts [format "fwd_match: round %d, group %d, predicted margin over the aims %.1f ps (SS) and %.1f ps (FF), transition %.1f ps" \
                  $round $group $slow_margin $fast_margin $transition]
    }
    puts "fwd_match: round $round, $changes swaps"
    if {$changes == 0} {
        break
    }
    set database $stage_dir/fwd_match_round$round.odb
    write_db $database
    set measured [measure_corners $database $spef round$round]
}

# ===========================================================================
# Result
# ===========================================================================

# Every wire stays, since a swap keeps the layout.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1
        && [$net getWire] eq "NULL"} {
        error "fwd_match: net [$net getName] has no wires after the swaps"
    }
}
write_db $output_db

# The written database is extracted and timed again, as sign-off reads it.
set spef $stage_dir/reports/fwd_match_after.spef
extract_spef $output_db $spef
set after [measure_corners $output_db $spef after]

set lines {}
lappend lines "Forwarded-clock matching, output window against fwd_clk at the south pins"
lappend lines "Before  $input_db"
lappend lines "After   $output_db"
lappend lines "Slack as sign-off times it (extracted, one corner a session, OCV), in ps"
lappend lines ""
lappend lines [format "%-5s %-6s %-7s %9s %9s %9s %9s %9s  %s" Group Corner Figure Clock Setup Hold Margin Slew "Worst pins"]
set failures {}
foreach group $groups {
    foreach corner {slow fast} {
        foreach tag {before after} {
            set figures [dict get [set $tag] $corner $group]
            lassign [dict get $figures setup] setup setup_pin
            lassign [dict get $figures hold] hold hold_pin
            lappend lines [format "%-5d %-6s %-7s %9.1f %9.1f %9.1f %9.1f %9.1f  %s, %s" $group \
                               [dict get {slow SS fast FF} $corner] $tag [lindex [dict get $figures clock] 1] \
                               $setup $hold [expr {min($setup, $hold)}] [dict get $figures transition] $setup_pin $hold_pin]
        }
        set figures [dict get $after $corner $group]
        if {[lindex [dict get $figures setup] 0] < 0 || [lindex [dict get $figures hold] 0] < 0} {
            lappend failures [format "group %d at %s: setup %.1f ps, hold %.1f ps" $group \
                                  [dict get {slow SS fast FF} $corner] [lindex [dict get $figures setup] 0] \
                                  [lindex [dict get $figures hold] 0]]
        }
        if {[dict get $figures transition] >= $transition_limit} {
            lappend failures [format "fwd_clk\[%d\] transition %.1f ps at %s" $group [dict get $figures transition] \
                                  [dict get {slow SS fast FF} $corner]]
        }
    }
}
lappend lines ""
lappend lines "Clock is the late rising edge of fwd_clk at its pin. Margin is the smaller of setup and hold slack."
lappend lines ""
lappend lines "Swaps on the forwarded-clock branches"
foreach group $groups {
    set shared [dict get $after slow $group shared]
    if {[dict exists $swapped $group]} {
        foreach swap [dict get $swapped $group] {
            lappend lines "  group $group, below $shared: $swap"
        }
    } else {
        lappend lines "  group $group, below $shared: none"
    }
}
lappend lines ""
lappend lines "Swaps on the data bits"
foreach group $groups {
    if {[dict exists $bit_swapped $group]} {
        foreach swap [dict get $bit_swapped $group] {
            lappend lines "  group $group: $swap"
        }
    } else {
        lappend lines "  group $group: none"
    }
}
lappend lines ""
foreach failure $failures {
    lappend lines "FAIL $failure"
}
lappend lines "fwd_match: [llength $failures] misses of the output window or the transition limit"

set file [open $stage_dir/reports/fwd_match.rpt w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]

# A miss is reported here and kept in the database, because the skew
# report and sign-off's slack check judge the window on the final layout
# and fail on it, and the stages after this one are still wanted.
if {[llength $failures]} {
    puts "fwd_match: [llength $failures] misses kept, see $stage_dir/reports/fwd_match.rpt"
}
