# ---------------------------------------------------------------------------
# skew_report.tcl : lane-group skew at the south pins, one corner
# ---------------------------------------------------------------------------

# Limits of the specification, in ps
set skew_limit       40.0
set spread_limit     60.0
set transition_limit 40.0

# Mismatch of the forwarded clocks before OCV, a clock-tree target at SS
set mismatch_limit   23.0

set corner     $::env(CORNER)
set database   $::env(REPORT_DB)
set parasitics $::env(REPORT_PARASITICS)
set report     $::env(REPORT_FILE)

set lines    {}
set verdicts {}
set failures 0

proc say {line} {
    lappend ::lines $line
    puts $line
}

proc verdict {passed rule figure} {
    set line [format "%s %s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $::corner $rule $figure]
    lappend ::verdicts $line
    if {!$passed} {
        incr ::failures
    }
}

# Anything that cannot be measured ends the run as a failure.
proc abandon {reason} {
    set line "FAIL $::corner skew_report: $reason"
    puts $line
    set file [open $::report w]
    puts $file $line
    close $file
    exit 2
}

# ===========================================================================
# Inputs
# ===========================================================================

if {$corner ni {slow fast}} {
    abandon "corner '$corner' is neither slow nor fast"
}
foreach path [list $::env(PLATFORM_SETTINGS) $database] {
    if {![file readable $path]} {
        abandon "cannot read $path"
    }
}
if {$parasitics ni {global extract} && ![file readable $parasitics]} {
    abandon "cannot read parasitics $parasitics"
}

source flow/settings.tcl

# ===========================================================================
# Session
# ===========================================================================

# The fast Liberty lacks a few arcs of the slow one (half adders, XOR)
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212

read_db $database
read_libraries $corner
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    abandon "Liberty time unit is not 1 ps"
}

# The platform gives M8 and M9 no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
source $platform(SET_RC_TCL)

set ::clock_tree_built 1
read_sdc constraints/tgen_func.sdc

# The forwarded-clock gates have ~test_mode on their enable, and OpenSTA
# passes no rising edge through an ICG whose enable is held at 1, so the
# case on test_mode is lifted to let fwd_clk[3:0] carry their clocks.
free_gate_controls func

switch $parasitics {
    global {
        estimate_parasitics -global_routing
        set source "estimated from global routes"
    }
    extract {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform(PLATFORM_DIR)/rcx_patterns.rules
        set spef [file join [file dirname $report] skew_$corner.spef]
        if {[catch {write_spef $spef} message] || ![file exists $spef]} {
            abandon "extraction gave no parasitics; the database may not be routed in detail"
        }
        file delete tgen.totCap
        read_spef $spef
        set source "extracted with rcx_patterns.rules"
    }
    default {
        read_spef $parasitics
        set source $parasitics
    }
}

# A net with loads and no parasitics would be timed as a bare pin. Nets that
# a self-test has cut into are listed in REPORT_UNROUTED_NETS and skipped.
set unrouted {}
if {[info exists ::env(REPORT_UNROUTED_NETS)] && $::env(REPORT_UNROUTED_NETS) ne ""} {
    if {![file readable $::env(REPORT_UNROUTED_NETS)]} {
        abandon "cannot read $::env(REPORT_UNROUTED_NETS)"
    }
    set file [open $::env(REPORT_UNROUTED_NETS)]
    foreach name [split [read -nonewline $file] "\n"] {
        dict set unrouted $name 1
    }
    close $file
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
foreach name [split $annotation "\n"] {
    set name [string map {\\ {}} [string trim $name]]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    if {[string first / $name] >= 0} {
        set object [get_pins -quiet $name]
    } else {
        set object [get_ports -quiet $name]
        if {[llength $object]} {
            set object [sta::get_port_pin_error port $object]
        }
    }
    if {![llength $object]} {
        abandon "unannotated driver $name is not in the design"
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net in {"" NULL} || [dict exists $unrouted [get_full_name $net]]} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    abandon "[llength $bare] loaded nets without parasitics, first [lindex $bare 0]"
}

# ===========================================================================
# Arrivals
# ===========================================================================

# Early and late arrival at a pin of the rise and fall launched by one clock
# edge, in ps, as a dictionary; a missing transition is absent.
proc edge_arrivals {pin clock} {
    sta::redirect_string_begin
    set error [catch {report_arrival -digits 3 $pin} message]
    set text [sta::redirect_string_end]
    if {$error} {
        abandon "report_arrival [get_full_name $pin]: $message"
    }
    set found 0
    set arrivals {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {![regexp {^(?:\((\S+) ([v^])\) )?r (\S+):(\S+) f (\S+):(\S+)$} $line \
                  -> name edge rise_early rise_late fall_early fall_late]} {
            abandon "unparsed arrival at [get_full_name $pin]: $line"
        }
        if {$name ne $clock || $edge ne "^"} {
            continue
        }
        set found 1
        foreach key {rise_early rise_late fall_early fall_late} {
            set value [set $key]
            if {$value eq "---"} {
                continue
            }
            if {![string is double -strict $value]} {
                abandon "unparsed arrival $value at [get_full_name $pin]"
            }
            dict set arrivals $key $value
        }
    }
    if {!$found} {
        abandon "no arrival of $clock at [get_full_name $pin]"
    }
    return $arrivals
}

# The tag of a path of the rising clk_core edge through the clock network
proc is_clock_edge {path} {
    return [regexp {^\S+ \S+ \S+ clk_core \^ \(clock prop\)} [$path tag]]
}

# Early and late arrival of the rising clk_core edge on the clock network at
# a pin, in ps. The pin's report_arrival also holds data that clk_core
# launches, under the same clock and edge, so the clock's own paths are read.
proc clock_arrivals {pin} {
    set vertex [lindex [$pin vertices] end]
    set arrivals {}
    foreach {key side} {rise_early min rise_late max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![is_clock_edge $path]} {
                continue
            }
            set time [expr {[$path arrival] * 1e12}]
            if {[dict exists $arrivals $key]} {
                set time [tcl::mathfunc::$side $time [dict get $arrivals $key]]
            }
            dict set arrivals $key $time
        }
        $paths finish
        if {![dict exists $arrivals $key]} {
            abandon "no rising edge of clk_core at [get_full_name $pin]"
        }
    }
    return $arrivals
}

# Pins of the clk_core path to a port, from the clock's own pin to the port
proc clock_path {port} {
    set port_pin [sta::get_port_pin_error port $port]
    set drivers {}
    set edges [[lindex [$port_pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        lappend drivers [[$edges next] from_pin]
    }
    $edges finish
    if {[llength $drivers] != 1} {
        abandon "[get_full_name $port] has [llength $drivers] drivers"
    }
    set vertex [lindex [[lindex $drivers 0] vertices] end]
    set found {}
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![is_clock_edge $path]} {
            continue
        }
        set pins [list $port_pin]
        foreach pin [$path pins] {
            set pins [linsert $pins 0 $pin]
        }
        if {[llength $found] && $pins ne $found} {
            abandon "clk_core reaches [get_full_name $port] by more than one path"
        }
        set found $pins
    }
    $paths finish
    if {![llength $found]} {
        abandon "no clk_core path reaches [get_full_name $port]"
    }
    return $found
}

proc port {name} {
    set found [get_ports -quiet $name]
    if {[llength $found] != 1} {
        abandon "port $name not found"
    }
    return $found
}

proc worst_slew {name} {
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property [port $name] $property]
        if {![string is double -strict $value]} {
            abandon "unparsed $property $value at $name"
        }
        set slew [expr {max($slew, $value)}]
    }
    return $slew
}

# ===========================================================================
# Forwarded clocks with OCV
# ===========================================================================

# The derates of the SDC hold for this part only. Paths are read from the
# timer directly, which gives none until timing has been updated.
sta::find_timing
set derated_early {}
set derated_late  {}
set clock_paths   {}
for {set group 0} {$group < 4} {incr group} {
    set port [port "fwd_clk\[$group\]"]
    set arrivals [edge_arrivals $port fwd_clk$group]
    foreach key {rise_early rise_late} {
        if {![dict exists $arrivals $key]} {
            abandon "no rising edge of fwd_clk$group at fwd_clk\[$group\]"
        }
    }
    lappend derated_early [dict get $arrivals rise_early]
    lappend derated_late  [dict get $arrivals rise_late]
    lappend clock_paths   [clock_path $port]
}

# The late clock of a pair against the early one. Above the last pin that
# the two paths share, late and early are one and the same delay, so their
# difference at that pin is given back, as clock reconvergence pessimism
# removal does for a timing check.
set pairs {}
set worst_pair {}
for {set late 0} {$late < 4} {incr late} {
    for {set early 0} {$early < 4} {incr early} {
        if {$late == $early} {
            continue
        }
        set common ""
        foreach one [lindex $clock_paths $late] other [lindex $clock_paths $early] {
            if {$one ne $other} {
                break
            }
            set common $one
        }
        if {$common eq ""} {
            abandon "fwd_clk\[$late\] and fwd_clk\[$early\] share no clock pin"
        }
        set arrivals [clock_arrivals $common]
        set pessimism [expr {[dict get $arrivals rise_late] - [dict get $arrivals rise_early]}]
        set spread_ocv [expr {[lindex $derated_late $late] - [lindex $derated_early $early] - $pessimism}]
        set pair [dict create late $late early $early common [get_full_name $common] \
                      pessimism $pessimism spread $spread_ocv]
        lappend pairs $pair
        if {![llength $worst_pair] || $spread_ocv > [dict get $worst_pair spread]} {
            set worst_pair $pair
        }
    }
}

# ===========================================================================
# Forwarded clocks
# ===========================================================================

# Every figure from here on is nominal, so the derates are removed. OCV on
# the output window is judged by sign-off timing of the serializer ports.
unset_timing_derate

set clock_early {}
set clock_late  {}
for {set group 0} {$group < 4} {incr group} {
    set arrivals [edge_arrivals [port "fwd_clk\[$group\]"] fwd_clk$group]
    foreach key {rise_early rise_late} {
        if {![dict exists $arrivals $key]} {
            abandon "no rising edge of fwd_clk$group at fwd_clk\[$group\]"
        }
    }
    lappend clock_early [dict get $arrivals rise_early]
    lappend clock_late  [dict get $arrivals rise_late]
}

# Each spread compares arrivals of one kind, so the trunk that the four
# clocks share cancels.
set spread_early [expr {[tcl::mathfunc::max {*}$clock_early] - [tcl::mathfunc::min {*}$clock_early]}]
set spread_late  [expr {[tcl::mathfunc::max {*}$clock_late] - [tcl::mathfunc::min {*}$clock_late]}]
set spread [expr {max($spread_early, $spread_late)}]

# ===========================================================================
# Data against clock
# ===========================================================================

# A skew is the data arrival at its pin minus the rising forwarded clock at
# the group's pin, both from the same clk_core rising edge, early against
# early and late against late.
set groups {}
for {set group 0} {$group < 4} {incr group} {
    set clock(early) [lindex $clock_early $group]
    set clock(late)  [lindex $clock_late  $group]
    set low  ""
    set high ""
    set worst ""
    set worst_at ""
    set slew [worst_slew "fwd_clk\[$group\]"]
    set slew_at "fwd_clk\[$group\]"
    for {set bit [expr {64 * $group}]} {$bit < 64 * ($group + 1)} {incr bit} {
        set name "ser_data\[$bit\]"
        set arrivals [edge_arrivals [port $name] clk_core]
        foreach transition {rise fall} {
            foreach kind {early late} {
                set key ${transition}_$kind
                if {![dict exists $arrivals $key]} {
                    abandon "no $transition at $name from clk_core"
                }
                set skew [expr {[dict get $arrivals $key] - $clock($kind)}]
                if {$low eq "" || $skew < $low} {
                    set low $skew
                }
                if {$high eq "" || $skew > $high} {
                    set high $skew
                }
                if {$worst eq "" || abs($skew) > abs($worst)} {
                    set worst $skew
                    set worst_at "$name $transition $kind"
                }
            }
        }
        set data_slew [worst_slew $name]
        if {$data_slew > $slew} {
            set slew $data_slew
            set slew_at $name
        }
    }
    lappend groups [dict create low $low high $high worst $worst worst_at $worst_at \
                        slew $slew slew_at $slew_at]
}

# ===========================================================================
# Report
# ===========================================================================

set library [dict get {slow SS fast FF} $corner]
say "Lane-group skew at the south pins, $corner corner ($library)"
say "Database    $database"
say "Parasitics  $source"
if {[dict size $unrouted]} {
    say "Edited      [dict size $unrouted] nets of a self-test, exempt from the parasitics check"
}
say ""
say "Forwarded clocks, rising edge at the pin from clk_core, nominal (ps)"
say [format "%-12s %9s %9s" Clock Early Late]
for {set group 0} {$group < 4} {incr group} {
    say [format "%-12s %9.1f %9.1f" "fwd_clk\[$group\]" [lindex $clock_early $group] [lindex $clock_late $group]]
}
say [format "%-12s %9.1f %9.1f" Spread $spread_early $spread_late]
say [format "Nominal spread %.1f ps" $spread]
say ""
say "Forwarded clocks with OCV, late arrival of one less early arrival of another (ps)"
say [format "%-12s %-12s %9s %9s %9s %9s  %s" "Late clock" "Early clock" Late Early Pessimism Spread "Common pin"]
foreach pair $pairs {
    set late  [dict get $pair late]
    set early [dict get $pair early]
    say [format "%-12s %-12s %9.1f %9.1f %9.1f %9.1f  %s" "fwd_clk\[$late\]" "fwd_clk\[$early\]" \
             [lindex $derated_late $late] [lindex $derated_early $early] \
             [dict get $pair pessimism] [dict get $pair spread] [dict get $pair common]]
}
say ""
say "Data-to-clock skew, nominal, data arrival minus forwarded clock (ps), and south-pin transitions (ps)"
say [format "%-5s %-16s %8s %8s %8s  %-28s %10s  %s" Group "Data bits" Min Max Worst "Worst bit" Transition Pin]
set group 0
foreach figures $groups {
    dict with figures {
        say [format "%-5d %-16s %8.1f %8.1f %8.1f  %-28s %10.1f  %s" $group \
                 "ser_data\[[expr {64 * $group + 63}]:[expr {64 * $group}]\]" \
                 $low $high $worst $worst_at $slew $slew_at]
    }
    incr group
}
say ""

set group 0
foreach figures $groups {
    dict with figures {
        verdict [expr {abs($worst) <= $skew_limit}] "lane group $group skew" \
            [format "%.1f to %.1f ps, worst %.1f ps at %s, limit +-%.0f ps" \
                 $low $high $worst [lindex $worst_at 0] $skew_limit]
    }
    incr group
}
set late       [dict get $worst_pair late]
set early      [dict get $worst_pair early]
set spread_ocv [dict get $worst_pair spread]
verdict [expr {$spread_ocv <= $spread_limit}] "forwarded clock spread with OCV" \
    [format "%.1f ps, fwd_clk\[%d\] late %.1f ps against fwd_clk\[%d\] early %.1f ps, pessimism %.1f ps at %s, limit %.0f ps" \
         $spread_ocv $late [lindex $derated_late $late] $early [lindex $derated_early $early] \
         [dict get $worst_pair pessimism] [dict get $worst_pair common] $spread_limit]

# The mismatch budget holds at SS, where the 0.1 U that OCV takes from it
# was derived. At FF the spread with OCV above stands alone.
if {$corner eq "slow"} {
    verdict [expr {$spread <= $mismatch_limit}] "forwarded clock mismatch before OCV" \
        [format "%.1f ps, limit %.0f ps" $spread $mismatch_limit]
}
set group 0
foreach figures $groups {
    dict with figures {
        verdict [expr {$slew <= $transition_limit}] "lane group $group transition" \
            [format "%.1f ps at %s, limit %.0f ps" $slew $slew_at $transition_limit]
    }
    incr group
}
foreach line $verdicts {
    say $line
}
say "skew_report: $corner, $failures of [llength $verdicts] limits failed"

set file [open $report w]
puts $file [join $lines "\n"]
close $file

exit [expr {$failures ? 1 : 0}]
