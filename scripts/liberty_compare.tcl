# ---------------------------------------------------------------------------
# liberty_compare.tcl : timing model against flat timing, one corner
# ---------------------------------------------------------------------------

# A difference above this, in either direction, fails the comparison. Both
# sides are timed at the same load and input slew, so only the model's own
# simplifications remain.
set tolerance 1.0

set corner $::env(CORNER)
set part   $::env(COMPARE_PART)
set work   $::env(COMPARE_DIR)
set model  $::env(COMPARE_MODEL)
set early_model $::env(COMPARE_EARLY_MODEL)
set flat_file [file join $work flat_$corner.txt]

# Anything that cannot be measured ends the run as a failure.
proc abandon {reason} {
    puts "FAIL $::corner liberty_compare: $reason"
    exit 2
}

if {$corner ni {slow fast}} {
    abandon "corner '$corner' is neither slow nor fast"
}
if {$part ni {flat model selftest}} {
    abandon "part '$part' is neither flat, model nor selftest"
}
file mkdir $work

# ===========================================================================
# Context
# ===========================================================================

# Ports that the comparison leaves out, with the reason. Every other port
# must have a figure on both sides.
set excluded {
    clk_core  "clock"
    clk_cfg   "clock"
    scan_clk  "held low in functional mode, as in the model"
    scan_en   "held low in functional mode, as in the model"
    test_mode "held low by the chip, left free in the model for the forwarded-clock gates"
}

proc clock_of {name} {
    if {[regexp {^(axi_|rst_cfg_n$)} $name]} {
        return clk_cfg
    }
    return clk_core
}

# The same constraints on both sides: ideal port drive, 5 fF on every
# output, zero port delays, no derates and no uncertainty.
proc apply_context {} {
    create_clock -name clk_core -period 888.9  [get_ports clk_core]
    create_clock -name clk_cfg  -period 1777.8 [get_ports clk_cfg]
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_clk]
    set_load 5 [all_outputs]
    foreach port [compared_ports input] {
        set_input_delay 0 -clock [clock_of [get_full_name $port]] $port
    }
    foreach port [compared_ports output] {
        set_output_delay 0 -clock [clock_of [get_full_name $port]] $port
    }
}

proc compared_ports {direction} {
    set found {}
    foreach port [get_ports -filter "direction == $direction" *] {
        if {![dict exists $::excluded [get_full_name $port]]} {
            lappend found $port
        }
    }
    return $found
}

# ===========================================================================
# Measurement
# ===========================================================================

# Early and late arrival at an output pin of each rise and fall, for each
# launching clock edge, as {"CLOCK EDGE TRANSITION SIDE" value}. Arrivals
# without a clock come from test_mode through the clock muxes and are left
# out.
proc clocked_arrivals {pin name} {
    sta::redirect_string_begin
    set error [catch {report_arrival -digits 3 $pin} message]
    set text [sta::redirect_string_end]
    if {$error} {
        abandon "report_arrival $name: $message"
    }
    set arrivals {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {![regexp {^(?:\((\S+) ([v^])\) )?r (\S+):(\S+) f (\S+):(\S+)$} $line \
                  -> clock edge rise_early rise_late fall_early fall_late]} {
            abandon "unparsed arrival at $name: $line"
        }
        if {$clock eq ""} {
            continue
        }
        set edge [dict get {^ rise v fall} $edge]
        foreach key {rise_early rise_late fall_early fall_late} {
            set value [set $key]
            if {$value eq "---"} {
                continue
            }
            if {![string is double -strict $value]} {
                abandon "unparsed arrival $value at $name"
            }
            dict set arrivals "$clock $edge [split $key _]" $value
        }
    }
    return $arrivals
}

# Input slack for each transition, and clocked output arrivals, of every
# compared port as {port {figure value}}; a figure without a path is left out.
proc measure {} {
    set values {}
    foreach port [compared_ports input] {
        set name [get_full_name $port]
        set pin [sta::get_port_pin_error port $port]
        dict set values $name {}
        if {$name in $::unloaded} {
            continue
        }
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            if {[catch {get_property $pin $property} value]} {
                abandon "$property at $name: $value"
            }
            if {[string is double -strict $value] && abs($value) < 1e9} {
                dict set values $name $property $value
            } elseif {$value ni {INF -INF inf -inf ""}} {
                abandon "unparsed $property '$value' at $name"
            }
        }
    }
    foreach port [compared_ports output] {
        set name [get_full_name $port]
        dict set values $name [clocked_arrivals [sta::get_port_pin_error port $port] $name]
    }
    return $values
}

proc check_units {} {
    if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
        abandon "time unit is not 1 ps"
    }
}

# ===========================================================================
# Flat block
# ===========================================================================

if {$part eq "flat"} {
    source flow/settings.tcl
    suppress_message STA 1111
    suppress_message STA 1140
    suppress_message STA 1212
    foreach path [list $::env(COMPARE_DB) $::env(COMPARE_SPEF)] {
        if {![file readable $path]} {
            abandon "cannot read $path"
        }
    }
    read_db $::env(COMPARE_DB)
    read_libraries $corner
    check_units
    read_spef $::env(COMPARE_SPEF)
    apply_context

    # The chip instance of the model has the ports of the database.
    set buses {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set direction [dict get {INPUT input OUTPUT output INOUT inout} [$bterm getIoType]]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
            dict lappend buses $base $index
            dict set directions $base $direction
        } else {
            dict set buses $name {}
            dict set directions $name $direction
        }
    }
    set declarations {}
    set connections {}
    foreach base [lsort [dict keys $buses]] {
        set indices [dict get $buses $base]
        set range ""
        if {[llength $indices]} {
            set range " \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\]"
        }
        lappend declarations "    [dict get $directions $base]$range $base;"
        lappend connections "        .$base\($base\)"
    }
    set wrapper [open [file join $work tgen_wrapper.v] w]
    puts $wrapper "module tgen_wrapper ([join [lsort [dict keys $buses]] {, }]);"
    puts $wrapper [join $declarations "\n"]
    puts $wrapper "    tgen u_tgen (\n[join $connections ",\n"]\n    );"
    puts $wrapper "endmodule"
    close $wrapper

    # OpenSTA gives an input that drives nothing a slack of 0, so such
    # inputs are found in the database and left out on both sides.
    set unloaded {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set loads 0
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                incr loads [$iterm isInputSignal]
            }
        }
        if {!$loads} {
            lappend unloaded [$bterm getName]
        }
    }
    set unloaded [lsort -dictionary $unloaded]

    set values [measure]
    set handle [open [file join $work unloaded_$corner.txt] w]
    puts $handle $unloaded
    close $handle
    set handle [open $flat_file w]
    dict for {name properties} $values {
        puts $handle [list $name $properties]
    }
    close $handle
    puts "liberty_compare: $corner flat figures of [dict size $values] ports in [file tail $flat_file]"
    exit 0
}

# ===========================================================================
# Model
# ===========================================================================

foreach path [list $model $early_model $::env(COMPARE_LEF) $flat_file [file join $work tgen_wrapper.v] [file join $work unloaded_$corner.txt]] {
    if {![file readable $path]} {
        abandon "cannot read $path"
    }
}

# The self-test compares copies of the models with two deliberate faults:
# the setup arc of ev_record[5] removed from the late model, and 20 ps added
# to the rising clock-to-output of ev_credit[3] in both models.
proc faulty_copy {source target remove_setup} {
    set handle [open $source]
    set lines [split [read $handle] "\n"]
    close $handle
    set kept {}
    set pin ""
    set depth 0
    set skip 0
    set removed 0
    set shifted 0
    foreach line $lines {
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        if {$skip} {
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            if {$depth <= 0} {
                set skip 0
            }
            continue
        }
        if {$pin eq "ev_record\[5\]" && [regexp {^\s*timing\(\)\s*\{} $line]} {
            set kept_index [llength $kept]
        }
        if {$remove_setup && $pin eq "ev_record\[5\]" && [regexp {timing_type : setup_rising;} $line]} {
            # Drop the timing group that this line opened.
            set kept [lrange $kept 0 [expr {$kept_index - 1}]]
            set skip 1
            set depth 1
            incr removed
            continue
        }
        if {$pin eq "ev_credit\[3\]" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head numbers tail]
            && [regexp {cell_rise} [lindex $kept end-1]]} {
            set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {$value + 20.0}]}] ,]
            set line "$head$numbers$tail"
            incr shifted
        }
        lappend kept $line
    }
    if {$removed != $remove_setup || $shifted != 1} {
        abandon "self-test copy of [file tail $source]: removed $removed setup arcs and shifted $shifted tables,\
                 expected $remove_setup and 1"
    }
    set handle [open $target w]
    puts -nonewline $handle [join $kept "\n"]
    close $handle
}

if {$part eq "selftest"} {
    set faulty [file join $work tgen_${corner}_faulty.lib]
    set faulty_early [file join $work tgen_${corner}_early_faulty.lib]
    faulty_copy $model $faulty 1
    faulty_copy $early_model $faulty_early 0
    set model $faulty
    set early_model $faulty_early
}

# OpenROAD links a netlist only against LEF masters, so the abstract is read
# too, and a pin that it lacks stops the link.
source flow/settings.tcl
read_lef $platform(TECH_LEF)
read_lef $::env(COMPARE_LEF)
# The late model times max analysis and the early model min analysis.
read_liberty -max $model
read_liberty -min $early_model
check_units
read_verilog [file join $work tgen_wrapper.v]
link_design tgen_wrapper
apply_context
set handle [open [file join $work unloaded_$corner.txt]]
set unloaded [read -nonewline $handle]
close $handle
set model_values [measure]

set flat_values {}
set handle [open $flat_file]
foreach line [split [read -nonewline $handle] "\n"] {
    dict set flat_values {*}$line
}
close $handle

# ===========================================================================
# Comparison
# ===========================================================================

# Optimism is how much better the model makes a path look than flat timing:
# more input slack, an earlier late arrival or a later early arrival.
set classes {
    input_setup  "Input setup slack"
    input_hold   "Input hold slack"
    output_late  "Output late arrival"
    output_early "Output early arrival"
    skew_late    "ser_data to fwd_clk skew, late"
    skew_early   "ser_data to fwd_clk skew, early"
}
set rows {}
set failures {}

proc record {class name edge flat model sign} {
    if {$flat eq "" || $model eq ""} {
        set side [expr {$flat eq "" ? "flat timing" : "the model"}]
        lappend ::failures "FAIL $::corner missing: $class $name $edge has no path in $side"
        return
    }
    set optimism [expr {$sign * ($model - $flat)}]
    lappend ::rows [list $class $name $edge $flat $model $optimism]
    if {abs($optimism) > $::tolerance} {
        lappend ::failures [format "FAIL %s differs: %s %s %s by %+.1f ps, flat %.1f, model %.1f" \
                                $::corner $class $name $edge $optimism $flat $model]
    }
}

proc figure {values name property} {
    if {[dict exists $values $name $property]} {
        return [dict get $values $name $property]
    }
    return ""
}

# Input slack for each transition, and output arrivals for each launching
# edge, transition and side
foreach name [lsort -dictionary [dict keys $flat_values]] {
    if {![dict exists $model_values $name]} {
        lappend failures "FAIL $corner missing: port $name is not compared in the model"
        continue
    }
    set keys [lsort -unique [concat [dict keys [dict get $flat_values $name]] [dict keys [dict get $model_values $name]]]]
    foreach key $keys {
        set flat [figure $flat_values $name $key]
        set modelled [figure $model_values $name $key]
        if {[regexp {^slack_(max|min)_(rise|fall)$} $key -> side transition]} {
            set class [dict get {max input_setup min input_hold} $side]
            record $class $name $transition $flat $modelled 1
        } else {
            lassign $key clock edge transition side
            set label "$transition, $clock [dict get {rise ^ fall v} $edge]"
            set sign [dict get {late -1 early 1} $side]
            record output_$side $name $label $flat $modelled $sign
        }
    }
}
foreach name [dict keys $model_values] {
    if {![dict exists $flat_values $name]} {
        lappend failures "FAIL $corner missing: port $name is not compared in flat timing"
    }
}

# Each data bit against the rising forwarded clock of its group, both from
# a rising clk_core edge, late against late and early against early
for {set bit 0} {$bit < 256} {incr bit} {
    set data "ser_data\[$bit\]"
    set clock "fwd_clk\[[expr {$bit / 64}]\]"
    foreach side {late early} {
        foreach transition {rise fall} {
            set skews {}
            foreach values [list $flat_values $model_values] {
                set arrival [figure $values $data [list clk_core rise $transition $side]]
                set reference [figure $values $clock [list clk_core rise rise $side]]
                lappend skews [expr {$arrival eq "" || $reference eq "" ? "" : $arrival - $reference}]
            }
            record skew_$side $data $transition {*}$skews [dict get {late -1 early 1} $side]
        }
    }
}

# ===========================================================================
# Report
# ===========================================================================

set library [dict get {slow SS fast FF} $corner]
set report [file join $work liberty_compare_$corner[expr {$part eq "selftest" ? "_selftest" : ""}].rpt]
set lines {}
lappend lines "Liberty model against flat timing, $corner corner ($library), nominal delays"
lappend lines "Model       $model"
lappend lines "Flat        $::env(COMPARE_DB) with $::env(COMPARE_SPEF)"
lappend lines "Context     zero port delays, ideal input drive, 5 fF on every output, no derates or uncertainty"
lappend lines [format "Tolerance   %.1f ps either way" $tolerance]
lappend lines ""
lappend lines "Ports left out"
dict for {name reason} $excluded {
    lappend lines [format "  %-10s %s" $name $reason]
}
if {[llength $unloaded]} {
    lappend lines "  [join $unloaded {, }] drive nothing in the block"
}
lappend lines ""
lappend lines "Optimism is the model's figure minus the flat one, signed so that a positive value flatters the path (ps)"
lappend lines [format "%-32s %6s %6s %9s  %-28s %9s  %-28s" Class Paths Failed Optimism At Pessimism At]
dict for {class title} $classes {
    set count 0
    set failed 0
    set high {0.0 -}
    set low {0.0 -}
    foreach row $rows {
        lassign $row row_class name edge flat modelled optimism
        if {$row_class ne $class} {
            continue
        }
        incr count
        incr failed [expr {abs($optimism) > $tolerance}]
        if {$optimism > [lindex $high 0]} {
            set high [list $optimism "$name $edge"]
        }
        if {$optimism < [lindex $low 0]} {
            set low [list $optimism "$name $edge"]
        }
    }
    if {!$count} {
        lappend failures "FAIL $corner missing: no path of class '$title'"
    }
    lappend lines [format "%-32s %6d %6d %+9.1f  %-28s %+9.1f  %-28s" $title $count $failed {*}$high {*}$low]
}
lappend lines ""
set missing [lsearch -all -inline $failures "* missing: *"]
foreach line $missing {
    lappend lines $line
}
set differs [expr {[llength $failures] - [llength $missing]}]
lappend lines "liberty_compare: $corner, [llength $rows] paths, [llength $missing] missing, $differs beyond the tolerance"
lappend lines ""
lappend lines "Every figure beyond the tolerance"
foreach line [lsearch -all -inline $failures "* differs: *"] {
    lappend lines $line
}
lappend lines ""
lappend lines "Every path (ps)"
lappend lines [format "%-14s %-18s %-18s %9s %9s %9s" Class Port Edge Flat Model Optimism]
foreach row $rows {
    lassign $row class name edge flat modelled optimism
    lappend lines [format "%-14s %-18s %-18s %9.1f %9.1f %+9.1f" $class $name $edge $flat $modelled $optimism]
}
set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle

foreach line [lrange $lines 0 [expr {[lsearch $lines "Every figure beyond the tolerance"] - 2}]] {
    puts $line
}

# The faulty copy must add exactly the failures of its two faults to those
# of the model itself.
if {$part eq "selftest"} {
    set baseline_report [file join $work liberty_compare_$corner.rpt]
    if {![file readable $baseline_report]} {
        abandon "cannot read $baseline_report, the comparison of the model itself"
    }
    set handle [open $baseline_report]
    set baseline [lsearch -all -inline [split [read $handle] "\n"] "FAIL *"]
    close $handle
    set added {}
    foreach line $failures {
        if {$line ni $baseline} {
            lappend added $line
        }
    }
    set expected [list \
        "FAIL $corner missing: input_setup ev_record\\\[5\\\] rise has no path in the model" \
        "FAIL $corner missing: input_setup ev_record\\\[5\\\] fall has no path in the model" \
        "FAIL $corner differs: output_late ev_credit\\\[3\\\] rise, clk_core ^ by -*" \
        "FAIL $corner differs: output_early ev_credit\\\[3\\\] rise, clk_core ^ by +*"]
    set caught 0
    foreach pattern $expected {
        incr caught [expr {[llength [lsearch -all $added $pattern]] == 1}]
    }
    puts "liberty_compare_selftest: $corner, failures added by the faulty copy:"
    foreach line $added {
        puts "  $line"
    }
    if {$caught == [llength $expected] && [llength $added] == [llength $expected]} {
        puts "liberty_compare_selftest: $corner, the faulty model fails on its two faults alone, as it must"
        exit 0
    }
    puts "liberty_compare_selftest: $corner, the faulty model was not caught as expected"
    exit 1
}
exit [expr {[llength $failures] ? 1 : 0}]
