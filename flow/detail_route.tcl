# ---------------------------------------------------------------------------
# detail_route.tcl : detailed routing of tgen on M1 to M7
# ---------------------------------------------------------------------------

# ===========================================================================
# Memory check
# ===========================================================================

# The router keeps the maze grid and the DRC shapes of every finished
# worker until its whole batch has ended, and a batch holds every other
# worker in both directions, a quarter of the die. The peak follows the die
# area and the shape count, not the thread count: 32.0 GB in run P10 and
# in the clean build of run P09's record, section 7.
source flow/route_memory.tcl
require_memory detail_route 36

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
