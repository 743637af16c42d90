# ---------------------------------------------------------------------------
# eco_resize_trial.tcl : the fix stage's sizes and route preparation, tried
#                        on a routed database of the base
# ---------------------------------------------------------------------------

# A trial of eco/eco_resize.tcl outside the ECO, on any routed database
# (INPUT_DB), for run record P17. At each of the six places where run P16's
# fix stage sized an isolation buffer, the BUFx2 of the database nearest to
# that place that drives no clock net is sized to the master that P16 chose
# there. FREE_OVER (0 or 1) is passed to eco_resize_cells: with 1 the
# routed nets over the new outlines lose their wires, as the fix stage
# does; with 0 they keep them, as P16's fix stage left them. The route
# stage (flow/eco_route.tcl) then routes OUTPUT_DB. Not part of the build
# or of CI.

source flow/settings.tcl
source eco/eco_resize.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $::env(STAGE_DIR)reports
set log [open $::env(STAGE_DIR)reports/trial.txt w]

proc swap {inst_name master} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
        error "eco_resize_trial: $inst_name could not take $master"
    }
}

# Places (um) and masters of run P16's sizes (runs/P16_eco1_fix.txt)
set targets {
    {19.656  62.37 BUFx8_ASAP7_75t_SL}
    {428.22  61.83 BUFx5_ASAP7_75t_SL}
    {391.554 62.64 BUFx6f_ASAP7_75t_SL}
    {427.896 62.64 BUFx5_ASAP7_75t_SL}
    {391.824 61.83 BUFx6f_ASAP7_75t_SL}
    {17.172  63.72 BUFx4_ASAP7_75t_SL}
}

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set candidates {}
foreach inst [$block getInsts] {
    if {[string match BUFx2_ASAP7_75t_* [[$inst getMaster] getName]] && ![drives_clock $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
        lassign [$inst getLocation] x y
        lappend candidates [list [$inst getName] $x $y]
    }
}
if {![llength $candidates]} {
    error "eco_resize_trial: no BUFx2 in $::env(INPUT_DB)"
}

set resized {}
foreach target $targets {
    lassign $target tx ty master
    set tx [expr {round($tx * $dbu)}]
    set ty [expr {round($ty * $dbu)}]
    set best ""
    foreach candidate $candidates {
        lassign $candidate name x y
        if {[dict exists $resized $name]} {
            continue
        }
        set distance [expr {abs($x - $tx) + abs($y - $ty)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    set old [[[$block findInst $best] getMaster] getName]
    dict set resized $best [list $old $master]
    set line [format "eco_resize_trial: %s (%s) to %s, %.3f um from %.3f %.3f" $best $old $master \
                  [expr {double($best_distance) / $dbu}] [expr {double($tx) / $dbu}] [expr {double($ty) / $dbu}]]
    puts $line
    puts $log $line
}

set result [eco_resize_cells $resized $::env(FREE_OVER)]
set line "eco_resize_trial: FREE_OVER $::env(FREE_OVER), [dict size $resized] cells sized,\
          [dict get $result fill_removed] fill cells removed, wires of [llength [dict get $result rerouted]] nets of them\
          and of [llength [dict get $result crossing]] nets over them destroyed: [dict get $result crossing]"
puts $line
puts $log $line
close $log
write_db $::env(OUTPUT_DB)
