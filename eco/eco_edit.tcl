# ---------------------------------------------------------------------------
# eco_edit.tcl : changed cones copied into the signed-off database
# ---------------------------------------------------------------------------

source flow/settings.tcl
open_stage $::env(INPUT_DB)
source $::env(ECO_CONES)

set db    [ord::get_db]
set block [ord::get_db_block]
set tag   $::env(ECO_NAME)

proc signal_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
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
    lappend sweep [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $nets $data_net]
    puts "eco_edit: $name/D now on the patched cone"
}

# ===========================================================================
# Dead gates
# ===========================================================================

# Gates whose outputs lost every load are removed, back to the first gate
# that still drives something. Registers and macros always stay.
set removed {}
while {[llength $sweep] > 0} {
    set net [lindex $sweep 0]
    set sweep [lrange $sweep 1 end]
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
                lappend sweep [$input getNet]
            }
        }
        lappend removed [list [$inst getName] [$master getName]]
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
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

# Each new cell starts at the mean of the placed pins on its nets, twice
# over so that cells fed by new cells follow them.
for {set round 0} {$round < 2} {incr round} {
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
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set boxes {}
foreach inst $new_cells {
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
puts "eco_edit: [llength $fill_removed] fill cells under new cells removed: $fill_removed"
check_placement -verbose

# ===========================================================================
# Touched nets
# ===========================================================================

# Nets that gained a pin lose their wires, so that the incremental route
# routes them again; new nets have none.
set rerouted 0
foreach net [lsort -unique $entering] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco_edit: [llength $new_cells] cells added, [llength $removed] removed, wires of $rerouted entering nets destroyed"
write_db $::env(OUTPUT_DB)
