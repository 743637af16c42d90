# ---------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement of tgen
# ---------------------------------------------------------------------------

source flow/settings.tcl
open_stage $::env(INPUT_DB)
read_sdc constraints/tgen_func.sdc
free_gate_controls func
set_dont_use $platform(DONT_USE_CELLS)

# ===========================================================================
# Netlist preparation
# ===========================================================================

# Synthesis buffers go, so that the resizer buffers against placed wires.
remove_buffers

# Synthesis leaves one tie cell of each kind for the whole block.
repair_tie_fanout -separation 5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 5 TIEHIx1_ASAP7_75t_L/H

# A buffer at every port; the serializer pins get one BUFx4 flavour.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_L

# ===========================================================================
# Lane output rows
# ===========================================================================

# Each serializer bit's register is fixed above its pin, with its output
# inverter and port buffer below it in the bottom row, so that the 256
# data paths of the lane groups are drawn alike. An SDFHx4 (1.674 um) is
# wider than the pins' pitch (1.488 um), so the registers of even and odd
# pins take the second and the third row in turn. Each forwarded clock's
# gate and port buffer sit the same way at its group's centre.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set lane_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= [$core xMin] + [dbu 5] && [$box xMax] >= [$core xMax] - [dbu 5]} {
        dict set lane_rows [$box yMin] $row
    }
}
set lane_rows [lmap y [lsort -integer [dict keys $lane_rows]] {dict get $lane_rows $y}]
if {[llength $lane_rows] < 3} {
    error "global_place: no three full-width rows at the south edge"
}

# Occupied stretches of each of the three bottom rows, taps first
set occupied {}
foreach index {0 1 2} {
    set box [[lindex $lane_rows $index] getBBox]
    set spans {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
            lappend spans [list [$cell xMin] [$cell xMax]]
        }
    }
    dict set occupied $index $spans
}

proc fix_in_row {inst centre index} {
    global occupied lane_rows site_width
    set row    [lindex $lane_rows $index]
    set box    [$row getBBox]
    set width  [[$inst getMaster] getWidth]
    set origin [$box xMin]
    set wanted [expr {$origin + $site_width * round(($centre - $width / 2.0 - $origin) / double($site_width))}]
    for {set step 0} {$step < 200} {incr step} {
        foreach x [list [expr {$wanted + $step * $site_width}] [expr {$wanted - $step * $site_width}]] {
            set free [expr {$x >= $origin && $x + $width <= [$box xMax]}]
            foreach span [dict get $occupied $index] {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                $inst setOrient [$row getOrient]
                $inst setLocation $x [$box yMin]
                $inst setPlacementStatus FIRM
                dict lappend occupied $index [list $x [expr {$x + $width}]]
                return [expr {$x + $width / 2.0 - $centre}]
            }
        }
    }
    error "global_place: no room for [$inst getName] in row $index"
}

proc pin_centre_x {name} {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc driver_of {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "global_place: [$net getName] has no driver"
    }
    return [$driver getInst]
}

# The cells below the lane tap are the whole unshared latency of the
# output window (Specification, section 6.2), and OCV takes a tenth of
# the data and clock latencies from it. They are therefore the fastest of
# the kit: SDFHx4 registers (44 ps clock to QN at SS in SLVT, with rise and
# fall within 2 ps, against 64 ps for SDFHx1 in LVT), SLVT inverters and
# BUFx6f port buffers (18 to 19 ps into the pin load, against 33 to 36 ps
# for BUFx4 in LVT), the forwarded clock's gate and port buffer alike.
array set lane_master {
    register    SDFHx4_ASAP7_75t_SL
    inverter    INVx1_ASAP7_75t_SL
    port_buffer BUFx6f_ASAP7_75t_SL
    gate        ICGx1_ASAP7_75t_SL
}
proc set_lane_master {inst kind} {
    set master [[ord::get_db] findMaster $::lane_master($kind)]
    if {$master eq "NULL"} {
        error "global_place: no cell $::lane_master($kind) for the lane $kind"
    }
    if {![$inst swapMaster $master]} {
        error "global_place: [$inst getName] cannot take $::lane_master($kind)"
    }
}

# Rank of each serializer pin from the west
set pin_rank {}
set centres {}
for {set bit 0} {$bit < 256} {incr bit} {
    lappend centres [list $bit [pin_centre_x "ser_data\[$bit\]"]]
}
set rank 0
foreach entry [lsort -integer -index 1 $centres] {
    dict set pin_rank [lindex $entry 0] $rank
    incr rank
}

set worst_shift 0
set fixed 0
set lane_port_cells {}
for {set bit 0} {$bit < 256} {incr bit} {
    set port   "ser_data\[$bit\]"
    set x      [pin_centre_x $port]
    set register_row [expr {1 + [dict get $pin_rank $bit] % 2}]
    set buffer [driver_of [[$block findBTerm $port] getNet]]
    set stage  [driver_of [[$buffer findITerm A] getNet]]
    set chain  [list $buffer 0]
    while {![string match SDF* [[$stage getMaster] getName]]} {
        if {[llength $chain] > 4} {
            error "global_place: no register within two cells of $port"
        }
        lappend chain $stage 0
        set stage [driver_of [[lindex [$stage getITerms] 0] getNet]]
    }
    lappend chain $stage $register_row
    foreach {inst index} $chain {
        set master [[$inst getMaster] getName]
        if {$index > 0} {
            set_lane_master $inst register
        } elseif {$inst eq $buffer} {
            set_lane_master $inst port_buffer
        } elseif {[string match INV* $master]} {
            set_lane_master $inst inverter
        } else {
            error "global_place: $master between the register and the port buffer of $port"
        }
    }
    set offset 0
    foreach {inst index} $chain {
        set shift [fix_in_row $inst [expr {$index == 0 ? $x + $offset : $x}] $index]
        set worst_shift [expr {max($worst_shift, abs($shift))}]
        if {$index == 0} {
            set offset [expr {$offset - [[$inst getMaster] getWidth]}]
        }
        incr fixed
    }
    foreach {inst index} $chain {
        if {$index == 0} {
            lappend lane_port_cells $inst
        }
    }
}

for {set group 0} {$group < 4} {incr group} {
    set port   "fwd_clk\[$group\]"
    set x      [pin_centre_x $port]
    set buffer [driver_of [[$block findBTerm $port] getNet]]
    set gate   [driver_of [[$buffer findITerm A] getNet]]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "global_place: $port is not driven through a clock gate"
    }
    set_lane_master $buffer port_buffer
    set_lane_master $gate gate
    fix_in_row $buffer $x 0
    fix_in_row $gate $x 1
    incr fixed 2
}
puts [format "global_place: %d lane output cells fixed, at most %.3f um from their pins" \
          $fixed [microns $worst_shift]]

# ===========================================================================
# Placement
# ===========================================================================

set density 0.68
global_placement \
    -timing_driven \
    -routability_driven \
    -density  $density \
    -pad_left 1 \
    -pad_right 1

global_connect

# The port buffers and inverters keep their size through every repair.
# Supply pins are connected first, since global_connect skips them then.
foreach inst $lane_port_cells {
    $inst setDoNotTouch 1
}
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUTPUT_DB)
