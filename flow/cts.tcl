# ---------------------------------------------------------------------------
# cts.tcl : clock trees of tgen
# ---------------------------------------------------------------------------

source flow/corners.tcl
open_corners $::env(INPUT_DB)
set_clock_wire_model
read_mode func
set_dont_use $platform(DONT_USE_CELLS)

set block [ord::get_db_block]
set db    [ord::get_db]

set core_clock_net [[[$block findInst u_core_clock_mux.u_select] findITerm Y] getNet]
set cfg_clock_net  [[[$block findInst u_cfg_clock_mux.u_select] findITerm Y] getNet]

# ===========================================================================
# Clock path cells
# ===========================================================================

# The clock muxes and the channel clock gates sit on every clk_core path,
# so they are taken to SLVT, and the channel gates to the x2 drive, to
# keep the insertion delay within 350 ps at SS.
set swapped 0
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set target ""
    if {[regexp {^u_(core|cfg)_clock_mux\.u_select$} $name]} {
        set target AO22x2_ASAP7_75t_SL
    } elseif {[regexp {u_channel\.u_clock_gate\.u_cell$} $name]} {
        set target ICGx2_ASAP7_75t_SL
    }
    if {$target ne "" && $target ne $master} {
        $inst swapMaster [$db findMaster $target]
        incr swapped
    }
}
puts "cts: $swapped clock path cells taken to SLVT"

# ===========================================================================
# Memory clock pins
# ===========================================================================

# The tree builder would give the memories a macro tree of their own and
# clock them far from their registers, so their clock pins leave the net
# here and join a register leaf of the same tree after it is built.
set memory_clocks {}
foreach iterm [$core_clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend memory_clocks $iterm
    }
}
puts "cts: [llength $memory_clocks] memory clock pins taken off [$core_clock_net getName]"
foreach pin $memory_clocks {
    $pin disconnect
}

# ===========================================================================
# Lane group subtrees
# ===========================================================================

proc centre_of {pins} {
    set x 0
    set y 0
    foreach pin $pins {
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

proc rename_inserted {name net_name} {
    set inst [sta::sta_to_db_inst [lindex [get_cells $name*] 0]]
    $inst rename $name
    [[$inst findITerm Y] getNet] rename $net_name
    return $inst
}

# Each group's tree hangs below one shared point, its tap buffer at the
# group's centre in the south rows. The tap drives two half buffers and the
# forwarded-clock gate, each half buffer four rib buffers, and each rib
# buffer the eight registers of one channel. The cells are equal and the
# wires mirrored, so the 64 registers see nearly one arrival. Their delay
# is unshared latency of the output window, of which OCV takes a tenth
# (Specification, section 6.2), so they are SLVT, and the ribs, which
# drive the eight SDFHx4 registers of a channel, are BUFx6f.
set rib_buffer  BUFx6f_ASAP7_75t_SL
set half_buffer BUFx8_ASAP7_75t_SL
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set rib_y       [expr {[[$block getCoreArea] yMin] + 2.5 * $row_height}]
set half_y      [expr {[[$block getCoreArea] yMin] + 4.5 * $row_height}]

set lane_centre {}
set lane_loads  {}
set lane_nets   {}
for {set group 0} {$group < 4} {incr group} {
    set registers {}
    set gate ""
    foreach pin [get_pins -of_objects [get_nets [$core_clock_net getName]]] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[regexp "^u_lane_out_${group}\\.ser_data\\\\?\\\[(\\d+)\\\\?\\\]" $cell -> bit]} {
            dict lappend registers [expr {$bit / 8}] $pin
        } elseif {[string match "u_lane_out_${group}.u_clock_gate*" $cell]} {
            set gate $pin
        }
    }
    if {[dict size $registers] != 8 || $gate eq ""} {
        error "cts: lane group $group has [dict size $registers] channels of registers and gate '$gate'"
    }

    set rib_pins {}
    dict for {channel pins} $registers {
        if {[llength $pins] != 8} {
            error "cts: lane group $group channel $channel has [llength $pins] registers"
        }
        lassign [centre_of $pins] x y
        set name lane_rib_${group}_$channel
        insert_buffer -buffer_cell $rib_buffer -net [$core_clock_net getName] -load_pins $pins \
            -location [list [microns $x] [microns $rib_y]] -buffer_name $name
        rename_inserted $name lane_rib_net_${group}_$channel
        dict set rib_pins $channel [get_pins $name/A]
    }

    set half_pins {}
    foreach half {0 1} {
        set pins [lmap channel [list [expr {4 * $half}] [expr {4 * $half + 1}] [expr {4 * $half + 2}] [expr {4 * $half + 3}]] {
            dict get $rib_pins $channel
        }]
        lassign [centre_of $pins] x y
        set name lane_half_${group}_$half
        insert_buffer -buffer_cell $half_buffer -net [$core_clock_net getName] -load_pins $pins \
            -location [list [microns $x] [microns $half_y]] -buffer_name $name
        lappend lane_nets [rename_inserted $name lane_half_net_${group}_$half]
        lappend half_pins [get_pins $name/A]
    }

    lassign [centre_of [list $gate]] x y
    lappend lane_centre $x
    dict set lane_loads $group [concat $half_pins [list $gate]]
}

# ===========================================================================
# Trunk
# ===========================================================================

# The trunk runs below the memory row, from the clock mux down to one tap at
# each lane group's centre. Every other clk_core sink joins the tap nearest
# to it, and each lane group's tree hangs on the same trunk buffer as its
# tap, through a lane tap of its own in the south rows.
set core     [$block getCoreArea]
set trunk_y  [expr {[$core yMin] + round(0.3 * ([$core yMax] - [$core yMin]))}]
set mux_box  [[$block findInst u_core_clock_mux.u_select] getBBox]
set root_x   [expr {([$mux_box xMin] + [$mux_box xMax]) / 2}]
set root_y   [expr {([$mux_box yMin] + [$mux_box yMax]) / 2}]
set trunk_buffer BUFx16f_ASAP7_75t_SL
set tap_buffer   BUFx24_ASAP7_75t_SL

set quarter_pins {}
foreach pin [get_pins -of_objects [get_nets [$core_clock_net getName]] -filter "direction == input"] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[string match lane_half_* $cell] || [string match "u_lane_out_*.u_clock_gate*" $cell]} {
        continue
    }
    lassign [centre_of [list $pin]] x y
    set nearest 0
    for {set group 1} {$group < 4} {incr group} {
        if {abs($x - [lindex $lane_centre $group]) < abs($x - [lindex $lane_centre $nearest])} {
            set nearest $group
        }
    }
    dict lappend quarter_pins $nearest $pin
}

set tap_nets {}
for {set group 0} {$group < 4} {incr group} {
    set tap_x [lindex $lane_centre $group]
    insert_buffer -buffer_cell $tap_buffer -net [$core_clock_net getName] \
        -load_pins [dict get $quarter_pins $group] -location [list [microns $tap_x] [microns $trunk_y]] \
        -buffer_name clock_tap_$group -net_name clock_tap_net_$group
    insert_buffer -buffer_cell $trunk_buffer -net [$core_clock_net getName] \
        -load_pins [dict get $lane_loads $group] -location [list [microns $tap_x] [microns $half_y]] \
        -buffer_name lane_tap_$group -net_name lane_tap_net_$group
    foreach kind {clock_tap lane_tap} {
        set inst [sta::sta_to_db_inst [lindex [get_cells ${kind}_$group*] 0]]
        $inst rename ${kind}_$group
        [[$inst findITerm Y] getNet] rename ${kind}_net_$group
    }
    lappend tap_nets clock_tap_net_$group
    puts [format "cts: tap %d at %.2f um, %d sinks" $group [microns $tap_x] [llength [dict get $quarter_pins $group]]]
}

# Each branch has a root buffer beside the mux, two trunk buffers and its
# tap pair, spaced evenly along the path, so the four branches have equal
# buffers and the inner ones are padded later with the lane branches.
set branch_stages 3
for {set group 0} {$group < 4} {incr group} {
    set tap_x [lindex $lane_centre $group]
    set loads [list [get_pins clock_tap_$group/A] [get_pins lane_tap_$group/A]]
    set length [expr {abs($root_y - $trunk_y) + abs($tap_x - $root_x)}]
    for {set stage 0} {$stage < $branch_stages} {incr stage} {
        set along [expr {$length * $stage / double($branch_stages)}]
        set down  [expr {min($along, abs($root_y - $trunk_y))}]
        set x [expr {$root_x + ($tap_x > $root_x ? 1 : -1) * ($along - $down)}]
        set y [expr {$root_y - $down}]
        set name trunk_${group}_$stage
        insert_buffer -buffer_cell $trunk_buffer -net [get_full_name [get_nets -of_objects [lindex $loads 0]]] \
            -load_pins $loads -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
        set inst [sta::sta_to_db_inst [lindex [get_cells $name*] 0]]
        $inst rename $name
        [[$inst findITerm Y] getNet] rename trunk_net_${group}_$stage
    }
}

# The trunk, the lane taps and the half buffers drive long wires that the
# router keeps on M5 to M7 (clock layers). They are drawn at double spacing
# there, which lowers their coupling. The width stays the layer's own,
# because M4 to M7 forbid even multiples of the minimum width and M5 takes
# only straight rectangles, which a wider wire broke at vias and jogs.
create_ndr -name clock_wide \
    -width   {M1:M7 *1} \
    -spacing {M1:M4 *1 M5:M7 *2}
set wide_nets {}
foreach net [$block getNets] {
    if {[regexp {^(trunk_net_|lane_tap_net_|lane_half_net_)} [$net getName]]} {
        assign_ndr -ndr clock_wide -net [$net getName]
        lappend wide_nets [$net getName]
    }
}
puts "cts: [llength $wide_nets] trunk and lane nets at double spacing on M5 to M7"

# ===========================================================================
# Trees below the taps
# ===========================================================================

# The tree builder gets the tap nets, the channel gates' nets and the
# clk_cfg root; the trunk and the lane spines stay as drawn.
set tree_nets $tap_nets
foreach net [$block getNets] {
    if {[string match *u_channel.gated_clk [$net getName]]} {
        lappend tree_nets [$net getName]
    }
}
lappend tree_nets [$cfg_clock_net getName]

set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
repair_clock_inverters
# Clusters of at most 40 um: in run P06 one leaf of 50 um (a clock tap's
# registers in the configuration bridge and bank 6) gave 15 clock pins
# 62 to 67 ps of slew at SS and up to 65.9 ps at TT, over sign-off's 60.
# The names go in as one plain string, since a Tcl list would brace the
# escaped brackets of the channel nets.
clock_tree_synthesis \
    -clk_nets [join $tree_nets " "] \
    -buf_list $clock_buffers \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -sink_clustering_enable \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40 \
    -dont_use_dummy_load \
    -repair_clock_nets

# CTS puts a root buffer on each gate's net that drives only the next
# level, which adds a stage to most registers' insertion delay. It is
# taken out, and the gate drives that level itself.
set removed 0
foreach net [$block getNets] {
    if {![string match *u_channel.gated_clk [$net getName]]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || ![string match clkbuf_0_* [[[lindex $loads 0] getInst] getName]]} {
        continue
    }
    set root [[lindex $loads 0] getInst]
    set below [[$root findITerm Y] getNet]
    set moved {}
    foreach iterm [$below getITerms] {
        if {[$iterm isInputSignal]} {
            lappend moved $iterm
        }
    }
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $below
    incr removed
}
puts "cts: $removed root buffers below the channel gates taken out"


# ===========================================================================
# Channel gates on the trunk
# ===========================================================================

# Every register below a channel gate also passes the gate and the tree
# below it, so those registers set the insertion delay. The gates of each
# quarter are therefore taken off the leaves that CTS gave them and hung
# on a gate tap of their own, beside the clock tap on the same trunk
# buffer, which takes the tap and the levels below it out of their path.
set gate_tap_buffer BUFx24_ASAP7_75t_SL
set gate_pins {}
foreach inst [$block getInsts] {
    if {![regexp {^g_channel\\?\[(\d+)\\?\]\.u_channel\.u_clock_gate\.u_cell$} [$inst getName] -> channel]} {
        continue
    }
    set pin [$inst findITerm CLK]
    lassign [$pin getAvgXY] -> pin_x pin_y
    set nearest 0
    for {set group 1} {$group < 4} {incr group} {
        if {abs($pin_x - [lindex $lane_centre $group]) < abs($pin_x - [lindex $lane_centre $nearest])} {
            set nearest $group
        }
    }
    set trunk_net [$block findNet trunk_net_${nearest}_[expr {$branch_stages - 1}]]
    $pin disconnect
    $pin connect $trunk_net
    dict lappend gate_pins $nearest [get_pins "g_channel\\\[$channel\\\].u_channel.u_clock_gate.u_cell/CLK"]
}
dict for {group pins} $gate_pins {
    lassign [centre_of $pins] x y
    insert_buffer -buffer_cell $gate_tap_buffer -net trunk_net_${group}_[expr {$branch_stages - 1}] \
        -load_pins $pins -location [list [microns $x] [microns $y]] -buffer_name gate_tap_$group
    rename_inserted gate_tap_$group gate_tap_net_$group
    assign_ndr -ndr clock_wide -net gate_tap_net_$group
    puts [format "cts: gate tap %d at %.2f um, %d channel gates" $group [microns $x] [llength $pins]]
}

# ===========================================================================
# Lopsided leaves
# ===========================================================================

# The tree builder puts its leaf buffer among most of a cluster's
# registers, and the rest can lie up to the whole diameter away. In run
# T01 one leaf held 16 registers beside its buffer and 8 others 39 um
# away, which read 72.8 ps of clock slew at TT, over sign-off's 60. The
# registers of a leaf more than 30 um from its buffer are moved to a copy
# of the buffer at their centre, fed from the same net, so that they keep
# the leaf's depth in the tree.
set far_limit [dbu 30.0]
set copies 0
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set leaf [$driver getInst]
    lassign [$driver getAvgXY] -> driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] -> x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
            lappend far $iterm
        }
    }
    if {![llength $far]} {
        continue
    }
    set x 0
    set y 0
    foreach iterm $far {
        lassign [$iterm getAvgXY] -> pin_x pin_y
        incr x [expr {round($pin_x)}]
        incr y [expr {round($pin_y)}]
    }
    set x [expr {$x / [llength $far]}]
    set y [expr {$y / [llength $far]}]
    set master [expr {[llength $far] <= 8 ? "BUFx4_ASAP7_75t_SL" : "BUFx8_ASAP7_75t_SL"}]
    set copy [odb::dbInst_create $block [$db findMaster $master] clock_leaf_copy_$copies]
    set copy_net [odb::dbNet_create $block clock_leaf_copy_net_$copies]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$leaf findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $copy_net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    puts [format "cts: %d of the registers of %s over 30 um from its buffer on a copy of it" \
              [llength $far] [$net getName]]
    incr copies
}
puts "cts: $copies leaf buffers copied for far registers"

# ===========================================================================
# Memories back on the tree
# ===========================================================================

# Each memory hangs on the tap of its quarter through a buffer of its own
# beside its clock pins, so that it is clocked ahead of the registers'
# leaves. The balance step below then delays it to just under the
# registers' mean, because a memory's clock-to-output of about 240 ps
# gains from an early clock.
set memory_buffer BUFx8_ASAP7_75t_SL
set memory_pins {}
foreach pin $memory_clocks {
    dict lappend memory_pins [[$pin getInst] getName] $pin
}
set memory_buffers {}
dict for {name pins} $memory_pins {
    lassign [[lindex $pins 0] getAvgXY] -> pin_x pin_y
    set nearest 0
    for {set group 1} {$group < 4} {incr group} {
        if {abs($pin_x - [lindex $lane_centre $group]) < abs($pin_x - [lindex $lane_centre $nearest])} {
            set nearest $group
        }
    }
    set tap_net [$block findNet clock_tap_net_$nearest]
    set load_pins {}
    foreach pin $pins {
        $pin connect $tap_net
        lappend load_pins [get_pins "[string map {\\ {}} $name]/[[$pin getMTerm] getName]"]
    }
    regsub -all {[^A-Za-z0-9]+} [regsub {\.u_macro$} $name {}] _ base
    insert_buffer -buffer_cell $memory_buffer -net [$tap_net getName] -load_pins $load_pins \
        -location [list [microns $pin_x] [microns $pin_y]] -buffer_name memory_clock_$base
    lappend memory_buffers [rename_inserted memory_clock_$base memory_clock_net_$base]
    puts [format "cts: %s on clock_tap_net_%d" $name $nearest]
}

detailed_placement
estimate_parasitics -placement

# ===========================================================================
# Balance
# ===========================================================================

# The tree builder balances each listed net on its own, so the channel
# gates, the register leaves, the lane branches, the memories and the
# clk_cfg tree are brought to one window here, at SS on placement
# estimates. The window has a fixed ceiling, and its width is about one
# BUFx2 stage, so that a group over it can lose a stage without falling
# under it. In run P11 the latest group
# before balance was channel gate 6 at 305.4 ps, and the balance then aimed
# at whichever group came out latest, so its overshoot carried into the
# next round of stages.
set balance_ceiling 310.0
set balance_window  20.0
set memory_offset   15.0
set stage_cell      BUFx2_ASAP7_75t_L

read_mode func 1
estimate_parasitics -placement

# Slow-corner clock arrival at each pin, in ps
proc arrivals {pins} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set times {}
    foreach pin $pins {
        set vertex [lindex [[get_pins $pin] vertices] 0]
        set found [::clock_arrival::at_vertex $vertex rise 1]
        set time ""
        dict for {clock corners} $found {
            if {[dict exists $corners slow]} {
                set time [expr {[dict get $corners slow] * 1e12}]
            }
        }
        if {$time eq ""} {
            error "cts: no clock arrival at $pin"
        }
        lappend times $time
    }
    return $times
}

proc add_stages {pin count name} {
    for {set stage 0} {$stage < $count} {incr stage} {
        set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
        insert_buffer -buffer_cell $::stage_cell -net $net -load_pins [get_pins $pin] -buffer_name $name
    }
}

proc remove_stages {pin count} {
    set cells [lrange [balance_stages $pin] 0 [expr {$count - 1}]]
    if {![llength $cells]} {
        return 0
    }
    set names [lmap cell $cells {$cell getName}]
    remove_buffers {*}$names
    foreach name $names {
        if {[[ord::get_db_block] findInst $name] ne "NULL"} {
            error "cts: balance stage $name was not taken out"
        }
    }
    return [llength $names]
}

# Leaf buffers of their own
# A register on the same net as the inputs of lower clock buffers would
# carry their subtrees with it when delayed. In run P11 three stages ahead
# of clkbuf_2_2_0_clock_tap_net_1_regs, for its own few registers, came on
# top of the stages of the 14 leaves below it, which reached 361 ps.
proc split_shared_leaves {} {
    set block [ord::get_db_block]
    set split 0
    foreach clock {clk_core clk_cfg} {
        lassign [register_latencies $clock] latencies mean
        set by_net {}
        dict for {pin corners} $latencies {
            if {[regexp {^(g_channel\\?\[\d+\\?\]\.u_channel|u_lane_out_\d)\.} $pin]} {
                continue
            }
            dict lappend by_net [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
        }
        dict for {net pins} $by_net {
            set buffers 0
            foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
                if {[string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
                    incr buffers
                }
            }
            if {$buffers == 0} {
                continue
            }
            set cell [expr {[llength $pins] <= 6 ? "BUFx4_ASAP7_75t_SL" : "BUFx8_ASAP7_75t_SL"}]
            lassign [centre_of $pins] x y
            set name clock_leaf_$split
            insert_buffer -buffer_cell $cell -net $net -load_pins [get_pins $pins] \
                -location [list [microns $x] [microns $y]] -buffer_name $name
            rename_inserted $name clock_leaf_net_$split
            puts [format "cts: %d registers of %s on a leaf buffer of their own, beside %d buffers" \
                      [llength $pins] $net $buffers]
            incr split
        }
    }
    return $split
}

# Mean arrival and clock of each group, keyed by the pin that moves it:
# the channel's gate, the lane tap, a memory's buffer, or the leaf buffer
proc balance_groups {memory_buffers} {
    set groups {}
    foreach clock {clk_core clk_cfg} {
        lassign [register_latencies $clock] latencies mean
        dict for {pin corners} $latencies {
            if {[regexp {^(g_channel\\?\[\d+\\?\]\.u_channel)\.} $pin -> channel]} {
                set key "$channel.u_clock_gate.u_cell/CLK"
            } elseif {[regexp {^u_lane_out_(\d)\.} $pin -> group]} {
                set key lane_tap_$group/A
            } else {
                set driver [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getFirstOutput]
                set key "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
                set key [regsub {/(Y|GCLK)$} $key {/A}]
            }
            dict set clocks $key $clock
            dict lappend times $key [dict get $corners slow]
        }
    }
    set owners {}
    set pins {}
    foreach inst $memory_buffers {
        set name [$inst getName]
        foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] {
            lappend owners $name/A
            lappend pins [get_full_name $pin]
        }
    }
    foreach key $owners time [arrivals $pins] {
        dict set clocks $key memory
        dict lappend times $key $time
    }
    dict for {key values} $times {
        dict set groups $key [list [dict get $clocks $key] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
    return $groups
}

proc report_groups {tag groups} {
    foreach kind {clk_core clk_cfg memory} {
        set means {}
        dict for {key group} $groups {
            lassign $group clock mean
            if {$clock eq $kind} {
                lappend means $mean
            }
        }
        puts [format "cts: %s, %-8s %3d groups, means %.1f to %.1f ps" $tag $kind [llength $means] \
                  [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
    }
}

puts "cts: [split_shared_leaves] shared leaves split"
set groups [balance_groups $memory_buffers]
report_groups "before balance" $groups
foreach {key group} [lrange [lsort -stride 2 -index {1 1} -real -decreasing $groups] 0 9] {
    puts [format "cts: before balance, %-60s %.1f ps" $key [lindex $group 1]]
}

# clk_cfg root
# The whole clk_cfg tree arrives about 200 ps before the core window. That
# common delay goes in once, ahead of the tree's root buffer, so the
# legalization of one chain moves every clk_cfg register alike, and the
# leaves keep only their differences.
set cfg_latest 0.0
dict for {key group} $groups {
    lassign $group clock mean
    if {$clock eq "clk_cfg"} {
        set cfg_latest [expr {max($cfg_latest, $mean)}]
    }
}
set cfg_delay [expr {$balance_ceiling - $balance_window / 2 - $cfg_latest}]
set cfg_roots [get_full_name [get_pins -of_objects [get_nets [$cfg_clock_net getName]] -filter "direction == input"]]
if {[llength $cfg_roots] != 1} {
    error "cts: the clk_cfg mux drives [llength $cfg_roots] pins, not one tree root"
}
if {$cfg_delay > $balance_window} {
    set start [lindex [arrivals $cfg_roots] 0]
    add_stages $cfg_roots 1 clock_balance_cfg_root
    set stage [expr {max(5.0, [lindex [arrivals $cfg_roots] 0] - $start)}]
    add_stages $cfg_roots [expr {max(0, round($cfg_delay / $stage) - 1)}] clock_balance_cfg_root
    set added [llength [balance_stages $cfg_roots]]
    set reached [expr {[lindex [arrivals $cfg_roots] 0] - $start}]
    add_stages $cfg_roots [expr {max(0, round(($cfg_delay - $reached) * $added / $reached))}] clock_balance_cfg_root
    set added [llength [balance_stages $cfg_roots]]
    set reached [expr {[lindex [arrivals $cfg_roots] 0] - $start}]
    puts [format "cts: clk_cfg root delayed %.1f ps by %d stages, for %.1f ps" $reached $added $cfg_delay]
}

# Rounds of stages
# Each round adds stages to the groups under the window and takes them
# from the groups over it, then legalizes and times again, because
# legalizing a chain of a dozen stages moved it by more than a stage.
set stage_delay {}
for {set round 1} {$round <= 5} {incr round} {
    set groups [balance_groups $memory_buffers]
    set removed 0
    set late {}
    set short {}
    dict for {key group} $groups {
        lassign $group clock mean
        set top [expr {$clock eq "memory" ? $balance_ceiling - $memory_offset : $balance_ceiling}]
        set aim [expr {$top - $balance_window / 2}]
        set stage [expr {[dict exists $stage_delay $key] ? [dict get $stage_delay $key] : 18.0}]
        if {$mean > $top} {
            set taken [remove_stages $key [expr {int(($mean - $top + $balance_window) / $stage)}]]
            incr removed $taken
            if {!$taken} {
                lappend late $key $mean
            }
        } elseif {$mean < $top - $balance_window} {
            dict set short $key [expr {$aim - $mean}]
        }
    }

    # A group's first stage is timed before the rest go in.
    set new [lmap key [dict keys $short] {
        if {[dict exists $stage_delay $key]} continue
        set key
    }]
    set added 0
    if {[llength $new]} {
        set before [arrivals $new]
        foreach key $new {
            regsub -all {[^A-Za-z0-9]+} [file dirname $key] _ base
            add_stages $key 1 clock_balance_$base
            incr added
        }
        foreach key $new first $before second [arrivals $new] {
            dict set stage_delay $key [expr {max(5.0, $second - $first)}]
            dict set short $key [expr {[dict get $short $key] - ($second - $first)}]
        }
    }
    dict for {key delay} $short {
        regsub -all {[^A-Za-z0-9]+} [file dirname $key] _ base
        set count [expr {max(0, round($delay / [dict get $stage_delay $key]))}]
        add_stages $key $count clock_balance_$base
        incr added $count
    }

    puts [format "cts: round %d, %d stages added, %d taken out" $round $added $removed]
    foreach {key mean} $late {
        puts [format "cts: round %d, %s at %.1f ps is over the window without stages" $round $key $mean]
    }
    if {$added == 0 && $removed == 0} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}

set groups [balance_groups $memory_buffers]
report_groups "after balance" $groups
dict for {key group} $groups {
    lassign $group clock mean
    set top [expr {$clock eq "memory" ? $balance_ceiling - $memory_offset : $balance_ceiling}]
    if {$mean > $top || $mean < $top - $balance_window} {
        puts [format "cts: after balance, %s %s at %.1f ps, outside %.1f to %.1f ps" $clock $key $mean \
                  [expr {$top - $balance_window}] $top]
    }
}
report_clock_structure cts [north_port_registers]

write_db $::env(OUTPUT_DB)
