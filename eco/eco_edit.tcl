# ---------------------------------------------------------------------------
# eco_edit.tcl : changed cones copied into the signed-off database
# ---------------------------------------------------------------------------

source flow/corners.tcl
open_corners $::env(INPUT_DB)
read_mode func 1
set_dont_use $platform(DONT_USE_CELLS)
source $::env(ECO_CONES)

set db        [ord::get_db]
set block     [ord::get_db_block]
set tag       $::env(ECO_NAME)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir/reports

proc signal_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

proc is_signal {net} {
    return [expr {[$net getSigType] ni {POWER GROUND}}]
}

# Bus bits of escaped Verilog names are stored with their brackets escaped.
proc find_inst {name} {
    return [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
}

proc new_name {kind} {
    global block tag
    incr ::eco_index($kind)
    set name ${tag}_${kind}_$::eco_index($kind)
    if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
        error "eco_edit: $name is already in the database"
    }
    return $name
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

# ===========================================================================
# Snapshots
# ===========================================================================

set placement_before {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set placement_before [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
    if {[is_signal $net]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# The global router takes the wires off the nets of every cell that an
# edit touches, so every wire is detached during the edit and only the
# touched nets lose theirs. The incremental global route gives the new
# nets their guides.
set detached {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [is_signal $net]} {
        $wire detach
        dict set detached [$net getName] $wire
    }
}
set_global_routing_layer_adjustment $signal_bottom_layer-$signal_top_layer 0.25
global_route -start_incremental

# ===========================================================================
# Nets entering the cones
# ===========================================================================

set nets {}
set new_cells {}
foreach entry $eco_entries {
    lassign $entry net kind source pin master
    if {$kind eq "port"} {
        set bterm [$block findBTerm $source]
        if {$bterm eq "NULL"} {
            error "eco_edit: no port $source"
        }
        dict set nets $net [$bterm getNet]
    } elseif {$kind eq "cell"} {
        set inst [find_inst $source]
        if {$inst eq "NULL"} {
            error "eco_edit: no cell $source in the database, whose register names must match the netlist's"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco_edit: $source/$pin has no net"
        }
        dict set nets $net [$iterm getNet]
    } else {
        set tie [odb::dbInst_create $block [$db findMaster $master] [new_name tie]]
        set tie_net [odb::dbNet_create $block [new_name net]]
        [$tie findITerm $pin] connect $tie_net
        lappend new_cells $tie
        dict set nets $net $tie_net
    }
}
set entering [dict values $nets]
puts "eco_edit: [llength $eco_entries] nets enter the cones"

# ===========================================================================
# Cone cells
# ===========================================================================

foreach gate $eco_gates {
    lassign $gate name master pins
    set library_cell [$db findMaster $master]
    if {$library_cell eq "NULL"} {
        error "eco_edit: no master $master"
    }
    set inst [odb::dbInst_create $block $library_cell [new_name cell]]
    foreach {pin net} $pins {
        if {![dict exists $nets $net]} {
            dict set nets $net [odb::dbNet_create $block [new_name net]]
        }
        [$inst findITerm $pin] connect [dict get $nets $net]
    }
    lappend new_cells $inst
}
puts "eco_edit: [llength $new_cells] cells added"

# ===========================================================================
# Registers rewired
# ===========================================================================

set sweep {}
foreach register $eco_registers {
    lassign $register name data_net
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
        error "eco_edit: no register $name in the database"
    }
    set iterm [$inst findITerm D]
    lappend sweep [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [dict get $nets $data_net]
    puts "eco_edit: $name/D now on the patched cone"
}

# ===========================================================================
# Isolation of the entering nets
# ===========================================================================

# The new loads of each net that enters the cones hang on a buffer placed
# at the net's driver, so that the base's own paths through that driver
# see one small input in place of the new gates and their wires. Loaded
# directly, a weak base gate of the LINK_ERR count's saturation logic lost
# 100 ps on the count's other bits in a trial.
set isolation_master [$db findMaster BUFx2_ASAP7_75t_R]
set isolation_cells {}
foreach net [lsort -unique $entering] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [lsearch -exact $new_cells [$driver getInst]] >= 0} {
        continue
    }
    set new_pins {}
    foreach iterm [$net getITerms] {
        if {[lsearch -exact $new_cells [$iterm getInst]] >= 0} {
            lappend new_pins $iterm
        }
    }
    if {![llength $new_pins]} {
        continue
    }
    set buffer [odb::dbInst_create $block $isolation_master [new_name buffer]]
    set buffered_net [odb::dbNet_create $block [new_name net]]
    foreach iterm $new_pins {
        $iterm disconnect
        $iterm connect $buffered_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered_net
    if {$driver ne "NULL"} {
        set box [[$driver getInst] getBBox]
    } else {
        set box [[lindex [$net getBTerms] 0] getBBox]
    }
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend isolation_cells $buffer
}
puts "eco_edit: [llength $isolation_cells] entering nets isolated by a buffer at their driver"

# ===========================================================================
# Dead gates
# ===========================================================================

# Gates whose outputs lost every load are removed, back to the first gate
# that still drives something. Registers and macros always stay. The list
# holds net names, because a net that feeds two dead gates is queued twice
# and may be destroyed before its second turn.
set removed {}
while {[llength $sweep] > 0} {
    set net [$block findNet [lindex $sweep 0]]
    set sweep [lrange $sweep 1 end]
    if {$net eq "NULL"} {
        continue
    }
    if {[signal_loads $net] > 0} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            continue
        }
        set dead 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [signal_loads [$output getNet]] > 0} {
                set dead 0
            }
        }
        if {!$dead} {
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend sweep [[$input getNet] getName]
            }
        }
        lappend removed [list [$inst getName] [$master getName]]
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        if {[dict exists $detached [$net getName]]} {
            odb::dbWire_destroy [dict get $detached [$net getName]]
            dict unset detached [$net getName]
        }
        odb::dbNet_destroy $net
    }
}
foreach cell $removed {
    puts "eco_edit: removed [lindex $cell 0] ([lindex $cell 1])"
}
puts "eco_edit: [llength $removed] dead cells removed"

# ===========================================================================
# Placement of the new cells
# ===========================================================================

# Each new cell starts at the mean of the placed pins on its nets, four
# times over so that chains of new cells settle between their ends.
for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_cells {
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [$neighbour isPlaced]} {
                    set box [$neighbour getBBox]
                    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
                    incr count
                }
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
            $inst setPlacementStatus PLACED
        }
    }
}

# Fill is taken out for legalization and put back where no new cell sits.
set fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}

# Every cell of the base stays where it is, so only new cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $placement_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement

# ===========================================================================
# Repair of the touched nets
# ===========================================================================

proc touched_nets {} {
    global block pins_before
    set touched {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[is_signal $net] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
            lappend touched $net
        }
    }
    return $touched
}

# Drive is left to the repair, which may size the new cells and buffer the
# nets that the edit touched. Every other cell and net is held.
set touched [touched_nets]
set touched_names {}
foreach net $touched {
    dict set touched_names [$net getName] 1
}
set held_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $placement_before [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $touched_names [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "eco_edit: [llength $touched] nets touched, [llength $held_insts] cells and [llength $held_nets] nets held for the repair"
estimate_parasitics -placement
repair_design -slew_margin 5 -cap_margin 5

# ===========================================================================
# Changed registers' paths
# ===========================================================================

source eco/eco_paths.tcl
lassign [cone_pins] registers through
set missed [register_paths repair {slow fast} $registers $through $stage_dir/reports/paths_repair.txt]

# The resizer's timing repair works on every violating endpoint of the
# block, and with the rest held it only buffers nets that the edit
# touched for paths that it did not change. Setup of the changed
# registers is therefore mended on the new cells of their own paths: each
# is tried in every allowed size and Vt of its function, and the one that
# leaves the endpoint the most slack is kept.
proc worst_setup {pin corner} {
    set paths [find_timing_paths -to [get_pins $pin] -path_delay max -corner $corner \
                   -group_path_count 1 -endpoint_path_count 1]
    return [get_property [lindex $paths 0] slack]
}

proc allowed_master {name} {
    foreach pattern $::platform(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return 1
}

proc equivalent_masters {master} {
    set drive {(x\d+(p\d+)?|xp\d+)_ASAP7_75t_(L|R|SL)}
    if {![regexp "^(.+?)$drive\$" $master -> stem]} {
        return {}
    }
    set found {}
    foreach library [[ord::get_db] getLibs] {
        foreach candidate [$library getMasters] {
            set name [$candidate getName]
            if {[regexp "^[string map {( \\( ) \\)} $stem]$drive\$" $name] && [allowed_master $name]} {
                lappend found $name
            }
        }
    }
    return $found
}

set sized 0
foreach register $registers {
    foreach corner {slow fast} {
        set pin $register/D
        if {[worst_setup $pin $corner] >= $eco_setup_aim} {
            continue
        }
        set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay max -corner $corner \
                              -group_path_count 1 -endpoint_path_count 1] 0]
        set cells {}
        foreach point [get_property $path points] {
            set point_pin [get_property $point pin]
            if {[get_property $point_pin is_port]} {
                continue
            }
            set name [get_full_name [get_cells -of_objects $point_pin]]
            if {[string match ${tag}_* $name] && $name ni $cells} {
                lappend cells $name
            }
        }
        foreach name $cells {
            set original [get_property [get_cells $name] ref_name]
            set best_master $original
            set best_slack [worst_setup $pin $corner]
            foreach candidate [equivalent_masters $original] {
                replace_cell $name $candidate
                set slack [worst_setup $pin $corner]
                if {$slack > $best_slack + 0.1} {
                    set best_slack $slack
                    set best_master $candidate
                }
            }
            replace_cell $name $best_master
            if {$best_master ne $original} {
                puts [format "eco_edit: %s from %s to %s, %s at %s %.1f ps" $name $original $best_master $pin $corner $best_slack]
                incr sized
            }
        }
    }
}
puts "eco_edit: $sized new cells resized for the changed registers' setup"
if {$sized} {
    register_paths sized {slow fast} $registers $through $stage_dir/reports/paths_sized.txt
}
detailed_placement

foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ===========================================================================
# Placement checks and fill
# ===========================================================================

set added {}
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placement_before $name]} {
        lappend added $inst
        continue
    }
    lassign [dict get $placement_before $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        puts "eco_edit: $name resized from $master to [[$inst getMaster] getName]"
        incr resized
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        puts "eco_edit: $name moved"
        incr moved
    }
}
if {$resized || $moved} {
    error "eco_edit: $resized cells of the base resized and $moved moved"
}

set boxes {}
foreach inst $added {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts "eco_edit: placed [$inst getName] ([[$inst getMaster] getName]) at [microns [$box xMin]] [microns [$box yMin]]"
}
set fill_removed {}
foreach cell $fill {
    lassign $cell name master location orient
    set library_cell [$db findMaster $master]
    lassign $location x y
    set x_max [expr {$x + [$library_cell getWidth]}]
    set y_max [expr {$y + [$library_cell getHeight]}]
    set covered 0
    foreach box $boxes {
        lassign $box left bottom right top
        if {$x < $right && $x_max > $left && $y < $top && $y_max > $bottom} {
            set covered 1
        }
    }
    if {$covered} {
        lappend fill_removed $name
        continue
    }
    set inst [odb::dbInst_create $block $library_cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts "eco_edit: [llength $fill_removed] fill cells under new cells removed"
check_placement -verbose

set handle [open $stage_dir/reports/removed.txt w]
foreach cell $removed {
    puts $handle "dead [lindex $cell 0] [lindex $cell 1]"
}
foreach name $fill_removed {
    puts $handle "fill $name"
}
close $handle

# ===========================================================================
# Touched nets
# ===========================================================================

set touched [touched_nets]
global_route -end_incremental

dict for {name wire} $detached {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
}
set rerouted 0
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
set guideless {}
foreach net $touched {
    if {[$net getITermCount] + [$net getBTermCount] > 1 && ![llength [$net getGuides]]} {
        lappend guideless [$net getName]
    }
}
if {[llength $guideless]} {
    error "eco_edit: [llength $guideless] touched nets have no route guides: [lrange $guideless 0 9]"
}

# ===========================================================================
# Timing before the route
# ===========================================================================

estimate_parasitics -global_routing
set missed [register_paths global_route {slow fast} $registers $through $stage_dir/reports/paths_global_route.txt 0]
puts "eco_edit: [llength $added] cells added, [llength $removed] dead cells and [llength $fill_removed] fill cells removed,\
      0 resized, [llength $touched] nets touched, wires of $rerouted destroyed"
if {$missed} {
    error "eco_edit: $missed paths of the changed registers miss the aims at global route"
}
write_db $::env(OUTPUT_DB)
