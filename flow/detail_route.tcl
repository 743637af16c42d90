# ---------------------------------------------------------------------------
# detail_route.tcl : detailed routing of tgen on M1 to M7
# ---------------------------------------------------------------------------

# ===========================================================================
# Memory check
# ===========================================================================

# The router keeps the maze grid and the DRC shapes of every finished
# worker until its whole batch has ended, and a batch holds every other
# worker in both directions, a quarter of the die. The peak follows the die
# area and the shape count, not the thread count, and the 3.65 million V1
# cuts that join the M1 and M2 rails were the largest share of the shapes.
# Run P05 peaked at 45.8 GB and run P06 at 44.3 GB with a cut every 36 nm;
# the rails now have one every 0.54 um (flow/power.tcl), which grew the
# router's memory 41% less in a trial on P05's global routes. The route is
# not started on less than 40 GB of available memory and free swap, which
# a machine of 48 GB gives without swap.
set route_memory_gb 40

set meminfo_file /proc/meminfo
if {[info exists ::env(ROUTE_MEMINFO)]} {
    set meminfo_file $::env(ROUTE_MEMINFO)
}
set meminfo [open $meminfo_file]
set free_kb [dict create]
foreach line [split [read $meminfo] "\n"] {
    if {[regexp {^(MemAvailable|SwapFree):\s+(\d+) kB} $line -> key value]} {
        dict set free_kb $key $value
    }
}
close $meminfo
foreach key {MemAvailable SwapFree} {
    if {![dict exists $free_kb $key]} {
        error "detail_route: no $key line in $meminfo_file"
    }
}

set memory_gb [expr {[dict get $free_kb MemAvailable] / 1e6}]
set swap_gb   [expr {[dict get $free_kb SwapFree] / 1e6}]
puts [format "detail_route: %.1f GB memory and %.1f GB swap free, %d GB needed" \
          $memory_gb $swap_gb $route_memory_gb]
if {$memory_gb + $swap_gb < $route_memory_gb} {
    error [format "detail_route: the route needs %d GB of memory and swap together\
                   (run record P06, section 3), but only %.1f GB memory and %.1f GB swap\
                   are free. Stop other jobs or add swap before routing." \
               $route_memory_gb $memory_gb $swap_gb]
}

# ===========================================================================
# Route
# ===========================================================================

# The router reads no timing. The session holds the database alone and
# leaves out the Liberty of both corners (0.6 GB).
source flow/settings.tcl
read_db $::env(INPUT_DB)
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer \
                   -clock  $clock_bottom_layer-$signal_top_layer

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir/reports

# M8 and M9 carry the power mesh alone, so the layers set for the session
# keep every signal on M7 and below. The search is capped at ten passes to
# bound the stage time. Whatever is left open shows in the violation count
# below and in sign-off's routing check.
detailed_route \
    -output_drc           $stage_dir/reports/route_drc.rpt \
    -drc_report_iter_step 5 \
    -droute_end_iter      10 \
    -verbose 1

# ===========================================================================
# Checks
# ===========================================================================

set drc_count 0
if {[file exists $stage_dir/reports/route_drc.rpt]} {
    set report [open $stage_dir/reports/route_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "detail_route: $drc_count DRC violations"
check_antennas -report_file $stage_dir/reports/antenna.rpt

write_db $::env(OUTPUT_DB)
