# ---------------------------------------------------------------------------
# eco_route.tcl : incremental detailed route of the ECO round
# ---------------------------------------------------------------------------

source flow/settings.tcl

set stage_dir  $::env(STAGE_DIR)
set strip_file $stage_dir/reports/eco_access_pins.txt

# ===========================================================================
# One attempt
# ===========================================================================

if {[info exists ::env(ECO_ROUTE_ATTEMPT)]} {
    read_db $::env(INPUT_DB)
    set_routing_layers -signal $signal_bottom_layer-$signal_top_layer \
                       -clock  $clock_bottom_layer-$signal_top_layer
    set block [ord::get_db_block]

    # Nets at pins that an earlier attempt found without access point
    set stripped 0
    if {[file exists $strip_file]} {
        set file [open $strip_file]
        foreach name [split [read -nonewline $file] "\n"] {
            set iterm [$block findITerm $name]
            if {$iterm eq "NULL"} {
                error "eco_route: no pin $name"
            }
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr stripped
            }
        }
        close $file
    }
    puts "eco_route: wires of $stripped nets at pins without access destroyed"

    # A round that made no new cells and moved none leaves every net
    # routed, and the database passes unchanged.
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1
            && [$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    puts "eco_route: $unrouted signal nets to route"
    if {$unrouted == 0} {
        write_db $::env(OUTPUT_DB)
        exit
    }

    detailed_route \
        -output_drc           $stage_dir/reports/eco_drc.rpt \
        -drc_report_iter_step 5 \
        -droute_end_iter      10 \
        -verbose 1

    set drc_count 0
    if {[file exists $stage_dir/reports/eco_drc.rpt]} {
        set report [open $stage_dir/reports/eco_drc.rpt]
        set drc_count [regexp -all -line {^\s*violation type:} [read $report]]
        close $report
    }
    puts "eco_route: $drc_count DRC violations"

    set unwired 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1
            && [$net getWire] eq "NULL"} {
            incr unwired
        }
    }
    puts "eco_route: $unwired signal nets without wires"
    if {$unwired > 0} {
        error "eco_route: $unwired nets are left without wires"
    }
    check_antennas -report_file $stage_dir/reports/eco_antenna.rpt
    check_placement -verbose

    write_db $::env(OUTPUT_DB)
    exit
}

# ===========================================================================
# Attempts
# ===========================================================================

# A routed block can stop the incremental route with DRT-1231 (a pin
# without access point) on a net that the round did not touch. Each attempt
# runs in a session of its own under the machine's routing lock, with the
# stage's thread count (ROUTE_THREADS), and the nets at the pins that it
# names lose their wires for the next attempt. The router's first pass
# covers the whole block even for a few new nets: with four threads, 10%
# of it took 6.5 minutes on a clean build's routed database.
set attempts 4
file mkdir $stage_dir/reports $stage_dir/logs
file delete $strip_file
set ::env(ECO_ROUTE_ATTEMPT) 1
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set log  $stage_dir/logs/eco_route_$attempt.log
    set time $stage_dir/logs/eco_route_$attempt.time
    set failed [catch {exec flock $::env(ROUTE_LOCK) /usr/bin/time -f {%e s, %M kB} -o $time \
                           openroad -no_init -no_splash -threads $::env(ROUTE_THREADS) -exit flow/eco_route.tcl > $log 2>@1}]
    set spent "no time recorded"
    if {[file exists $time] && [file size $time] > 0} {
        set spent [string trim [exec tail -n 1 $time]]
    }
    puts "eco_route: attempt $attempt, $spent, [expr {$failed ? "stopped" : "routed"}]"
    if {!$failed} {
        break
    }

    set file [open $log]
    set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    if {![llength $pins]} {
        error "eco_route: attempt $attempt stopped without DRT-1231, see $log"
    }
    set file [open $strip_file a]
    foreach {line pin} $pins {
        puts "eco_route: DRT-1231 at $pin, its net loses its wires"
        puts $file $pin
    }
    close $file
}
if {$failed} {
    error "eco_route: the route still stops with DRT-1231 after $attempts attempts, see $strip_file"
}
