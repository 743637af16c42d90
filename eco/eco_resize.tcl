# ---------------------------------------------------------------------------
# eco_resize.tcl : new sizes of ECO cells on a routed database, made ready
#                  for the ECO's route stage (flow/eco_route.tcl)
# ---------------------------------------------------------------------------

# eco_resize_cells RESIZED FREE_OVER
#
# RESIZED maps each cell to size to {old_master new_master}; the caller's
# proc swap INSTANCE MASTER makes the change. The sized cells change their
# outline, so they are placed again with every other cell locked, fill is
# taken out and put back around them, and the nets on them lose their
# wires and get guides from an incremental global route, as in the edit.
# With FREE_OVER 1, the routed nets over the new outlines lose their wires
# too (below); the fix stage always passes 1, and 0 serves only the trial
# of run record P17, which routes the same sizes without it.
# Returns a dict: rerouted (nets of the sized cells), crossing (nets over
# them), fill_removed (a count) and boxes (the new outlines).

proc net_names_of {inst} {
    set names {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend names [$net getName]
        }
    }
    return $names
}

proc eco_resize_cells {resized free_over} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set rerouted {}
    set detached {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            $wire detach
            dict set detached [$net getName] $wire
        }
    }
    set_routing_layers -signal $::signal_bottom_layer-$::signal_top_layer \
                       -clock  $::clock_bottom_layer-$::signal_top_layer
    set_global_routing_layer_adjustment $::signal_bottom_layer-$::signal_top_layer 0.25
    global_route -start_incremental

    set fill {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
            odb::dbInst_destroy $inst
        }
    }
    set locked {}
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
        if {![dict exists $resized [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    dict for {driver masters} $resized {
        lassign $masters master chosen
        swap $driver $chosen
        foreach name [net_names_of [$block findInst $driver]] {
            dict set rerouted $name 1
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set moved_others 0
    foreach inst [$block getInsts] {
        if {![dict exists $resized [$inst getName]] && [dict get $before [$inst getName]] ne [$inst getLocation]} {
            incr moved_others
        }
    }
    if {$moved_others} {
        error "eco_resize: $moved_others cells besides the sized ones moved"
    }
    set boxes {}
    dict for {driver masters} $resized {
        set box [[$block findInst $driver] getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set fill_removed 0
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
            incr fill_removed
            puts $::log "fill $name"
            continue
        }
        set inst [odb::dbInst_create $block $library_cell $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_route -end_incremental
    dict for {name wire} $detached {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $wire attach $net
    }
    foreach name [dict keys $rerouted] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {![llength [$net getGuides]]} {
            error "eco_resize: net $name of a sized cell has no route guides"
        }
    }

    # Routed nets whose wires pass over a sized cell's new outline lose
    # their wires too, and are routed afresh within their guides. The route
    # stage would otherwise leave them free with their old wires, and in
    # run P16 the router stopped on pins of such nets that their
    # routes no longer reached (DRT-0206). The route stage frees a net when
    # any of its shapes, patches included, meets a new cell's box; patches
    # lie on their path's points, so the boxes are widened here by 0.2 um
    # and every net that the route stage would free is among these.
    set margin [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
    set windows {}
    foreach box $boxes {
        lassign $box left bottom right top
        lappend windows [list [expr {$left - $margin}] [expr {$bottom - $margin}] \
                              [expr {$right + $margin}] [expr {$top + $margin}]]
    }
    set shape         [odb::dbWirePathShape]
    set path          [odb::dbWirePath]
    set path_iterator [odb::dbWirePathItr]
    set crossing {}
    set candidates {}
    if {$free_over} {
        set candidates [$block getNets]
    }
    foreach net $candidates {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]
            || [dict exists $rerouted [$net getName]]} {
            continue
        }
        set hit 0
        $path_iterator begin $wire
        while {!$hit && [$path_iterator getNextPath $path]} {
            while {[$path_iterator getNextShape $shape]} {
                set box [$shape cget -shape]
                set x0 [$box xMin]
                set y0 [$box yMin]
                set x1 [$box xMax]
                set y1 [$box yMax]
                foreach window $windows {
                    lassign $window u0 v0 u1 v1
                    if {$x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
                        set hit 1
                        break
                    }
                }
                if {$hit} {
                    break
                }
            }
        }
        if {$hit} {
            lappend crossing $net
        }
    }
    foreach net $crossing {
        odb::dbWire_destroy [$net getWire]
        if {![llength [$net getGuides]]} {
            error "eco_resize: net [$net getName] over a sized cell has no route guides"
        }
        puts $::log "crossing [$net getName] [$net getSigType]"
    }
    return [dict create rerouted [dict keys $rerouted] crossing [lmap net $crossing {$net getName}] \
                fill_removed $fill_removed boxes $boxes]
}
