# ---------------------------------------------------------------------------
# eco_route.tcl : detailed route of the nets that the ECO left unrouted
# ---------------------------------------------------------------------------

source flow/settings.tcl

set stage_dir $::env(STAGE_DIR)

# ===========================================================================
# Rule check session
# ===========================================================================

# Markers of ECO_ROUTE_CHECK_DB in the boxes listed in ECO_ROUTE_CHECK_BOXES,
# written to ECO_ROUTE_CHECK_REPORT. A fresh session reads every net as
# plain routing.
#
# The checker tiles the die in squares of seven global-routing cells, and
# reports false markers where a shape crosses a tile's edge; sign-off's
# routing check leaves those out too. In run P15 every one of the 1,368
# markers of release 1.1's final database and of the 1,414 after the ECO's
# route lay within 0.05 um of a tile edge, and none of the 49 new ones that
# three repair rounds kept finding was reported again with the tiles moved
# by half a tile. Two tilings did not settle four of them, which lay near
# an edge of each. The boxes are therefore checked three times, with the
# global-routing grid moved along the diagonal by a third of a tile each
# time. The edges of the three tilings lie 1.33 um apart in x and in y, so
# a marker smaller than 0.93 um lies within edge_margin of the edges of at
# most one tiling in x and one in y, and at least one tiling holds it
# inside a tile. A marker counts when a tiling that holds it inside a tile
# reports it, or when every tiling has it at an edge.
if {[info exists ::env(ECO_ROUTE_CHECK_DB)]} {
    read_db $::env(ECO_ROUTE_CHECK_DB)
    set_routing_layers -signal $signal_bottom_layer-$signal_top_layer \
                       -clock  $clock_bottom_layer-$signal_top_layer
    set handle [open $::env(ECO_ROUTE_CHECK_BOXES)]
    set check_boxes [split [read -nonewline $handle] "\n"]
    close $handle

    set block     [ord::get_db_block]
    set dbu       [$block getDbUnitsPerMicron]
    set grid      [$block getGCellGrid]
    set grid_x    [$grid getGridX]
    set grid_y    [$grid getGridY]
    set step_x    [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    set step_y    [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
    foreach lines [list $grid_x $grid_y] step [list $step_x $step_y] {
        for {set i 1} {$i < [llength $lines]} {incr i} {
            if {[lindex $lines $i] - [lindex $lines [expr {$i - 1}]] != $step} {
                error "eco_route: the global-routing grid is not uniform"
            }
        }
    }
    set tile_x      [expr {7 * $step_x}]
    set tile_y      [expr {7 * $step_y}]
    set edge_margin [expr {0.2 * $dbu}]
    set die         [$block getDieArea]

    # One pass of the checker over every box, as {type sources box} lists
    # with the box in database units
    proc check_pass {check_boxes report} {
        set text ""
        foreach check_box $check_boxes {
            set box_report $report.box
            file delete $box_report
            drt::check_drc -output_file $box_report -box $check_box
            if {![file exists $box_report]} {
                error "eco_route: the rule check wrote no report for the box $check_box"
            }
            set handle [open $box_report]
            append text [read $handle]
            close $handle
        }
        set handle [open $report w]
        puts -nonewline $handle $text
        close $handle
        return $text
    }

    proc parse_markers {text dbu} {
        set markers {}
        foreach {all type sources x0 y0 x1 y1 layer} [regexp -all -inline \
                {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer ([^\n]*)} $text] {
            lappend markers [list $type $sources $x0 $y0 $x1 $y1 $layer \
                                  [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                                  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        }
        if {[llength $markers] != [regexp -all -line {^\s*violation type:} $text]} {
            error "eco_route: unparsed marker in a rule check report"
        }
        return $markers
    }

    # Distance of the span v0..v1 from the nearest line origin + k * tile
    proc edge_distance {v0 v1 origin tile} {
        set k [expr {int(floor(double($v0 - $origin) / $tile))}]
        set best ""
        foreach line [list [expr {$origin + $k * $tile}] [expr {$origin + ($k + 1) * $tile}] \
                           [expr {$origin + ($k + 2) * $tile}]] {
            set distance [expr {$v0 <= $line && $line <= $v1 ? 0 : min(abs($v0 - $line), abs($v1 - $line))}]
            if {$best eq "" || $distance < $best} {
                set best $distance
            }
        }
        return $best
    }

    proc at_edge {marker origin_x origin_y tile_x tile_y margin} {
        lassign [lrange $marker 7 10] x0 y0 x1 y1
        return [expr {[edge_distance $x0 $x1 $origin_x $tile_x] < $margin
                      || [edge_distance $y0 $y1 $origin_y $tile_y] < $margin}]
    }

    # Each tiling starts below the die, so that it covers the whole die
    set origins {}
    set reports {}
    foreach third {0 1 2} {
        set origin_x [expr {[lindex $grid_x 0] - $third * $tile_x / 3}]
        set origin_y [expr {[lindex $grid_y 0] - $third * $tile_y / 3}]
        if {$third} {
            set count_x [expr {int(ceil(double([$die xMax] - $origin_x) / $step_x)) + 1}]
            set count_y [expr {int(ceil(double([$die yMax] - $origin_y) / $step_y)) + 1}]
            $grid resetGrid
            $grid addGridPatternX $origin_x $count_x $step_x
            $grid addGridPatternY $origin_y $count_y $step_y
        }
        lappend origins [list $origin_x $origin_y]
        lappend reports [parse_markers [check_pass $check_boxes $::env(ECO_ROUTE_CHECK_REPORT).tiles_$third] $dbu]
    }

    set kept {}
    set left_out 0
    foreach markers $reports origin $origins {
        foreach marker $markers {
            set inside_any 0
            foreach other $origins {
                if {![at_edge $marker {*}$other $tile_x $tile_y $edge_margin]} {
                    set inside_any 1
                }
            }
            if {[at_edge $marker {*}$origin $tile_x $tile_y $edge_margin] && $inside_any} {
                incr left_out
                continue
            }
            lassign $marker type sources x0 y0 x1 y1 layer
            lappend kept "violation type: $type\n\tsrcs: $sources\n\tbbox = ($x0, $y0) - ($x1, $y1) on Layer $layer"
        }
    }
    set kept [lsort -unique $kept]
    puts "eco_route: [join [lmap markers $reports {llength $markers}] {, }] markers with the three tilings,\
          $left_out left out at a tile edge, [llength $kept] kept"
    set handle [open $::env(ECO_ROUTE_CHECK_REPORT) w]
    if {[llength $kept]} {
        puts $handle [join $kept "\n"]
    }
    close $handle
    exit
}

# ===========================================================================
# Routing session
# ===========================================================================

# Routes every signal net without wires in ECO_ROUTE_INPUT, leaving free
# the nets named in ECO_ROUTE_FREE, writes ECO_ROUTE_OUTPUT and lists its
# rule check boxes in ECO_ROUTE_BOXES.
if {[info exists ::env(ECO_ROUTE_INPUT)]} {

read_db $::env(ECO_ROUTE_INPUT)
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer \
                   -clock  $clock_bottom_layer-$signal_top_layer
set block [ord::get_db_block]

proc is_routable {net} {
    expr {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]
          && [$net getITermCount] + [$net getBTermCount] > 1}
}

# Every opcode and operand of a wire, which is its geometry exactly
proc wire_data {wire} {
    set data {}
    set count [$wire length]
    for {set i 0} {$i < $count} {incr i} {
        lappend data [$wire getOpcode $i] [$wire getData $i]
    }
    return $data
}

# Nets to route and nets to hold

set to_route {}
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        lappend held $net
    } elseif {[is_routable $net]} {
        lappend to_route [$net getName]
    }
}
set marker_nets {}
if {[info exists ::env(ECO_ROUTE_FREE)]} {
    foreach name $::env(ECO_ROUTE_FREE) {
        dict set marker_nets $name 1
    }
}
puts "eco_route: [llength $to_route] signal nets to route, [llength $held] routed nets held"
if {![llength $to_route] && ![dict size $marker_nets]} {
    write_db $::env(ECO_ROUTE_OUTPUT)
    exit
}

# Rule check boxes
#
# The new wiring is checked in a fresh session in boxes around the pins
# and guides of each net to route, merged where they meet. The checker
# tiles the die in squares of seven global-routing cells and runs only the
# tiles that meet a box. A marker near a tile edge was found only by the
# neighbouring tile in a trial, so each box reaches one tile beyond.
set grid_x [[$block getGCellGrid] getGridX]
set margin [expr {7 * ([lindex $grid_x 1] - [lindex $grid_x 0]) + [$block micronsToDbu 1.0]}]
set check_boxes {}
foreach name $to_route {
    set net [$block findNet $name]
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [[$iterm getInst] getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    foreach guide [$net getGuides] {
        lappend boxes [$guide getBox]
    }
    set region ""
    foreach box $boxes {
        if {$region eq ""} {
            set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lassign $region x0 y0 x1 y1
        set region [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                         [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    lassign $region x0 y0 x1 y1
    lappend check_boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
# Boxes that meet are merged into their bounding box until none meet, so
# that no place is checked twice: each check opens the whole database again
# (about 15 s on tgen), and in run P15 the 497 unmerged boxes of the rerouted
# free nets took more than 90 minutes before the route's own check ended.
proc merge_boxes {check_boxes} {
    set merged 1
    while {$merged} {
        set merged 0
        set result {}
        foreach box $check_boxes {
            lassign $box x0 y0 x1 y1
            set joined 0
            for {set i 0} {$i < [llength $result]} {incr i} {
                lassign [lindex $result $i] u0 v0 u1 v1
                if {$x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
                    lset result $i [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
                    set joined 1
                    set merged 1
                    break
                }
            }
            if {!$joined} {
                lappend result $box
            }
        }
        set check_boxes $result
    }
    return $check_boxes
}
set check_boxes [merge_boxes $check_boxes]
set handle [open $::env(ECO_ROUTE_BOXES) w]
puts $handle [join $check_boxes "\n"]
close $handle
puts "eco_route: [llength $check_boxes] rule check boxes"

# Held nets
#
# The detailed router gives every worker that holds a routed net a maze
# grid and a rule check, over the whole die in its first passes, and from
# the fourth pass on reroutes such nets wherever it finds a marker. Each
# routed net is therefore made special for the route, its wire detached
# and its shapes copied into special wiring, which the router takes as
# fixed shapes: workers without an unrouted net are skipped, and pin access
# is computed only for pins of unrouted nets. The path iterator gives the
# wire's segments and vias but not its patches (RECT), so the patches are
# read from the opcodes: a RECT is followed by three operands, and its
# offsets count from the last point of the path, on the path's layer.
# The router rejects a special net with routing guides (DRT-0218), so the
# guides of held nets are kept aside and made again afterwards.
#
# The router reads a special box of shape type NONE as a path with extended
# ends and adds half the wire width at both ends. The copies are therefore
# given another shape type (COREWIRE), which it reads with truncated ends,
# so that it sees the held shapes exactly. With NONE every held wire end on
# M3 was read 9 nm too long, which hid the corner spacing to new wires.
set rect_opcode    14
set operand_opcode 11
set shape [odb::dbWirePathShape]
set path [odb::dbWirePath]
set path_iterator [odb::dbWirePathItr]
set decoder [odb::dbWireDecoder]

# Nets whose wires pass over a new cell are left free, so that the router
# can move them off its pins: in run P11 two held second-metal wires over
# new hold buffers left shorts that no access avoided. A new cell is one
# whose every signal pin is on a net to route, and its window is its box.
# Freeing every net within a micron of any cell on those nets (433 nets)
# brought 277 markers of their own into the route, which held nets do not.
set to_route_names [dict create {*}[concat {*}[lmap name $to_route {list $name 1}]]]
set windows {}
foreach name $to_route {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        set new 1
        foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net ne "NULL" && [$other_net getSigType] ni {POWER GROUND}
                && ![dict exists $to_route_names [$other_net getName]]} {
                set new 0
            }
        }
        if {$new} {
            set box [$inst getBBox]
            lappend windows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set windows [lsort -unique $windows]
puts "eco_route: [llength $windows] new cells on the nets to route"
proc meets_window {x0 y0 x1 y1} {
    foreach window $::windows {
        lassign $window u0 v0 u1 v1
        if {$x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
            return 1
        }
    }
    return 0
}

set held_wires {}
set held_guides {}
set held_shapes 0
set released {}
set released_wires {}
set kept {}
foreach net $held {
    set wire [$net getWire]

    # Segments and vias from the path iterator, patches from the opcodes
    set shapes {}
    set x_min {}
    set y_min {}
    set x_max {}
    set y_max {}
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getVia]
                }
                lassign [$box getViaXY] x y
                lappend shapes [list via $via $x $y]
            } else {
                set direction [expr {[$box getDX] >= [$box getDY] ? $::odb::dbSBox_HORIZONTAL : $::odb::dbSBox_VERTICAL}]
                lappend shapes [list box [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $direction]
            }
            lappend x_min [$box xMin]
            lappend y_min [$box yMin]
            lappend x_max [$box xMax]
            lappend y_max [$box yMax]
        }
    }
    set data [wire_data $wire]
    set rects {}
    foreach {opcode operand} $data {
        if {($opcode & 0x1f) == $rect_opcode} {
            set rect [list $operand]
        } elseif {($opcode & 0x1f) == $operand_opcode && [info exists rect]} {
            lappend rect $operand
            if {[llength $rect] == 4} {
                lappend rects $rect
                unset rect
            }
        }
    }
    if {[llength $rects]} {
        set index 0
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                                 $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
                set layer [$decoder getLayer]
            } elseif {$opcode == $::odb::dbWireDecoder_POINT} {
                lassign [$decoder getPoint] x y
            } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint_ext] x y
            } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
                set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                set layer [expr {[$via getTopLayer] eq $layer ? [$via getBottomLayer] : [$via getTopLayer]}]
            } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
                lassign [lindex $rects $index] x0 y0 x1 y1
                set direction [expr {$x1 - $x0 >= $y1 - $y0 ? $::odb::dbSBox_HORIZONTAL : $::odb::dbSBox_VERTICAL}]
                lappend shapes [list box $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $direction]
                lappend x_min [expr {$x + $x0}]
                lappend y_min [expr {$y + $y0}]
                lappend x_max [expr {$x + $x1}]
                lappend y_max [expr {$y + $y1}]
                incr index
            }
        }
        if {$index != [llength $rects]} {
            error "eco_route: [$net getName] has [llength $rects] patches in its opcodes and $index in its path"
        }
    }

    # A net of a new marker stays free, and so does a net near a cell to
    # route if one of its shapes meets a window
    set free [dict exists $marker_nets [$net getName]]
    if {!$free && [llength $x_min] && [meets_window [tcl::mathfunc::min {*}$x_min] [tcl::mathfunc::min {*}$y_min] \
                                           [tcl::mathfunc::max {*}$x_max] [tcl::mathfunc::max {*}$y_max]]} {
        foreach x0 $x_min y0 $y_min x1 $x_max y1 $y_max {
            if {[meets_window $x0 $y0 $x1 $y1]} {
                set free 1
                break
            }
        }
    }
    if {$free} {
        lappend released $net
        dict set released_wires [$net getName] $data
        continue
    }

    lappend kept $net
    dict set held_wires [$net getName] [list $wire $data]
    set guides {}
    foreach guide [$net getGuides] {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set held_guides [$net getName] $guides
    $net clearGuides
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $shapes {
        if {[lindex $item 0] eq "via"} {
            lassign $item kind via x y
            odb::dbSBox_create $swire $via $x $y COREWIRE
        } else {
            lassign $item kind layer x0 y0 x1 y1 direction
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 COREWIRE $direction
        }
        incr held_shapes
    }

    $wire detach
    $net setSpecial
}
set held $kept
set freed_for_markers [llength [lmap net $released {
    expr {[dict exists $marker_nets [$net getName]] ? 1 : [continue]}
}]]
if {[dict size $marker_nets] && !$freed_for_markers} {
    error "eco_route: none of the nets of the new markers is a routed signal net ([dict keys $marker_nets])"
}
puts "eco_route: [llength $released] routed nets left free: [lmap net $released {$net getName}]"
puts "eco_route: $held_shapes shapes of held nets copied into special wiring"

# Stored pin access
#
# The router writes access points back for every pin at the end, and with
# the access points that the full route stored in the database it crashed
# there (signal 11 in dbITerm::setAccessPoint) once the held nets were
# special. They are cleared first: the route computes them again for the
# pins of the nets that it routes, and no later stage reads them.
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set access_indices 0
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                set access_indices [expr {max($access_indices, [llength [$mpin getPinAccess]])}]
            }
        }
        for {set index 0} {$index < $access_indices} {incr index} {
            $master clearPinAccess $index
        }
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        $iterm clearPrefAccessPoints
    }
}

# Route
file mkdir $stage_dir/reports
set drc_report $stage_dir/reports/eco_drc.rpt
file delete $drc_report
detailed_route \
    -output_drc      $drc_report \
    -droute_end_iter 10 \
    -verbose         1

# Held nets restored

set wired_held 0
foreach net $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
        incr wired_held
        odb::dbWire_destroy [$net getWire]
    }
    lassign [dict get $held_wires [$net getName]] wire data
    $wire attach $net
    foreach guide [dict get $held_guides [$net getName]] {
        lassign $guide layer via_layer box congested jumper connected
        set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $restored setIsJumper $jumper
        $restored setIsConnectedToTerm $connected
    }
}
if {$wired_held} {
    error "eco_route: the router wired $wired_held held nets"
}

# Checks

set changed 0
foreach net $held {
    if {[wire_data [$net getWire]] ne [lindex [dict get $held_wires [$net getName]] 1]} {
        puts "eco_route: wire of [$net getName] changed"
        incr changed
    }
}
puts "eco_route: $changed of [llength $held] held wires differ from the input"

# A free net that the router moved is checked over its whole new extent
set moved 0
set moved_for_markers 0
foreach net $released {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    if {[wire_data $wire] eq [dict get $released_wires [$net getName]]} {
        continue
    }
    incr moved
    if {[dict exists $marker_nets [$net getName]]} {
        incr moved_for_markers
    }
    set x_min {}
    set y_min {}
    set x_max {}
    set y_max {}
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $shape]} {
            set box [$shape cget -shape]
            lappend x_min [$box xMin]
            lappend y_min [$box yMin]
            lappend x_max [$box xMax]
            lappend y_max [$box yMax]
        }
    }
    lappend check_boxes [list [expr {[tcl::mathfunc::min {*}$x_min] - $margin}] [expr {[tcl::mathfunc::min {*}$y_min] - $margin}] \
                              [expr {[tcl::mathfunc::max {*}$x_max] + $margin}] [expr {[tcl::mathfunc::max {*}$y_max] + $margin}]]
}
set check_boxes [merge_boxes $check_boxes]
set handle [open $::env(ECO_ROUTE_BOXES) w]
puts $handle [join $check_boxes "\n"]
close $handle
puts "eco_route: $moved of [llength $released] free nets rerouted, [llength $check_boxes] rule check boxes"
if {[dict size $marker_nets]} {
    puts "eco_route: $freed_for_markers nets freed for markers, $moved_for_markers of them rerouted"
}

if {![file exists $drc_report]} {
    error "eco_route: the router wrote no violation report ($drc_report)"
}
set report [open $drc_report]
set drc_count [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "eco_route: $drc_count DRC violations"

set unwired {}
foreach net [$block getNets] {
    if {[is_routable $net] && [$net getWire] eq "NULL"} {
        lappend unwired [$net getName]
    }
}
puts "eco_route: [llength $unwired] signal nets without wires"

set outside 0
foreach name $to_route {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $shape]} {
            set box [$shape cget -shape]
            set inside 0
            foreach check_box $check_boxes {
                lassign $check_box x0 y0 x1 y1
                if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
                    set inside 1
                }
            }
            if {!$inside} {
                incr outside
            }
        }
    }
}
puts "eco_route: $outside new shapes outside the rule check boxes"

if {$changed || $drc_count || $outside || [llength $unwired]} {
    error "eco_route: $changed held wires changed, $drc_count router violations, $outside new shapes\
           outside the check boxes, [llength $unwired] nets without wires ([lrange $unwired 0 9])"
}
check_antennas -report_file $stage_dir/reports/eco_antenna.rpt
write_db $::env(ECO_ROUTE_OUTPUT)
exit
}

# ===========================================================================
# Memory check
# ===========================================================================

# Every routed net is held as special wiring in the route, so the router
# builds workers only around the unrouted nets and its peak follows the
# database and its shapes. On tgen in run P11 the routing session peaked
# at 13.0 GB and the rule check sessions, which run one at a time, at
# 15.1 GB, and in run T01 the stage peaked at 20.0 GB. The machine has no
# swap, so only MemAvailable counts, and the stage is not started on less
# than 24 GB of it.
source flow/route_memory.tcl
require_memory eco_route 24

# ===========================================================================
# Route and check
# ===========================================================================

file mkdir $stage_dir/reports $stage_dir/logs

# One session of this script under the routing lock, with SETTINGS as
# environment variables
proc run_session {name settings} {
    global stage_dir
    set log  $stage_dir/logs/eco_route_$name.log
    set time $stage_dir/logs/eco_route_$name.time
    foreach {key value} $settings {
        set ::env($key) $value
    }
    set failed [catch {exec flock $::env(ROUTE_LOCK) /usr/bin/time -f {%e s, %M kB} -o $time \
                           openroad -no_init -no_splash -threads $::env(ROUTE_THREADS) -exit flow/eco_route.tcl \
                           > $log 2>@1}]
    foreach {key value} $settings {
        unset ::env($key)
    }
    set handle [open $log]
    foreach line [split [read $handle] "\n"] {
        if {[string match "eco_route: *" $line] || [string match {*ERROR*} $line]} {
            puts $line
        }
    }
    close $handle
    set spent "no time recorded"
    if {[file exists $time] && [file size $time] > 0} {
        set spent [string trim [exec tail -n 1 $time]]
    }
    puts "eco_route: session $name, $spent"
    if {$failed} {
        error "eco_route: session $name failed, see $log"
    }
}

# Markers of a check report as {type box srcs} lists
proc report_markers {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set markers {}
    foreach {all type sources box} [regexp -all -inline \
            {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
        lappend markers [list $type $box $sources]
    }
    if {[llength $markers] != [regexp -all -line {^\s*violation type:} $text]} {
        error "eco_route: unparsed marker in $file"
    }
    return [lsort -unique $markers]
}

proc read_boxes {file} {
    set handle [open $file]
    set boxes [split [read -nonewline $handle] "\n"]
    close $handle
    return [lsearch -all -inline -not -exact $boxes ""]
}

proc write_boxes {file boxes} {
    set handle [open $file w]
    puts $handle [join $boxes "\n"]
    close $handle
}

# Route

set routed      $stage_dir/reports/eco_route.odb
set route_boxes $stage_dir/reports/eco_route_boxes.txt
file delete $route_boxes
run_session route [list ECO_ROUTE_INPUT $::env(INPUT_DB) ECO_ROUTE_OUTPUT $routed ECO_ROUTE_BOXES $route_boxes]
if {![file exists $route_boxes]} {
    file copy -force $routed $::env(OUTPUT_DB)
    exit
}

# Rule check and repair rounds
#
# Every new marker against the input fails the stage, because sign-off's
# routing check failed on the six corner-spacing markers that run P11 had
# left. The nets of each new marker, held ones included, are left free for
# one more route of the routed database, at most three times. The input is
# checked again only in boxes that a round adds.
set repair_rounds 3
set check_boxes   [read_boxes $route_boxes]
set input_checked {}
set before        {}
set freed         {}
for {set round 0} {1} {incr round} {
    set suffix [expr {$round ? "_$round" : ""}]

    set unchecked [lmap box $check_boxes {expr {$box in $input_checked ? [continue] : $box}}]
    if {[llength $unchecked]} {
        set boxes_file $stage_dir/reports/eco_check_boxes_before$suffix.txt
        set report     $stage_dir/reports/eco_check_before$suffix.rpt
        write_boxes $boxes_file $unchecked
        run_session check_before$suffix [list ECO_ROUTE_CHECK_DB $::env(INPUT_DB) \
                                              ECO_ROUTE_CHECK_BOXES $boxes_file ECO_ROUTE_CHECK_REPORT $report]
        lappend before {*}[lmap marker [report_markers $report] {lrange $marker 0 1}]
        lappend input_checked {*}$unchecked
    }

    set boxes_file $stage_dir/reports/eco_check_boxes$suffix.txt
    set report     $stage_dir/reports/eco_check_after$suffix.rpt
    write_boxes $boxes_file $check_boxes
    run_session check_after$suffix [list ECO_ROUTE_CHECK_DB $routed \
                                         ECO_ROUTE_CHECK_BOXES $boxes_file ECO_ROUTE_CHECK_REPORT $report]
    set found [lmap marker [report_markers $report] {
        expr {[lrange $marker 0 1] in $before ? [continue] : $marker}
    }]
    puts "eco_route: round $round, [llength [lsort -unique $before]] markers in the check boxes\
          before the route, [llength $found] new after it"
    foreach marker $found {
        puts "eco_route: new marker $marker"
    }
    if {![llength $found]} {
        break
    }
    if {$round == $repair_rounds} {
        error "eco_route: [llength $found] new markers after $repair_rounds repair rounds, see $report"
    }

    # Report names keep their escapes, so the sources are split on spaces
    set nets {}
    foreach marker $found {
        foreach source [split [lindex $marker 2] " "] {
            if {[regexp {^net:(.+)$} $source -> name]} {
                lappend nets $name
            }
        }
    }
    set nets [lsort -unique $nets]
    lappend freed {*}$nets
    puts "eco_route: round [expr {$round + 1}] frees [llength $nets] nets of the new markers: $nets"
    set repaired $stage_dir/reports/eco_route_[expr {$round + 1}].odb
    file delete $route_boxes
    run_session route_[expr {$round + 1}] [list ECO_ROUTE_INPUT $routed ECO_ROUTE_OUTPUT $repaired \
                                               ECO_ROUTE_BOXES $route_boxes ECO_ROUTE_FREE $nets]
    set routed $repaired
    foreach box [read_boxes $route_boxes] {
        if {$box ni $check_boxes} {
            lappend check_boxes $box
        }
    }
}
puts "eco_route: [llength [lsort -unique $freed]] nets freed for markers in $round repair rounds"
file copy -force $routed $::env(OUTPUT_DB)
