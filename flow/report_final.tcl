# ---------------------------------------------------------------------------
# report_final.tcl : extracted timing of the final tgen
# ---------------------------------------------------------------------------

source flow/corners.tcl
source flow/extraction.tcl
source flow/signoff_session.tcl

# One mode and one corner a session, since with both corners loaded a
# generated clock's latency mixes them. The mode is timed as its
# constraints state, as sign-off times it.
set mode   $::env(MODE)
set corner $::env(CORNER)
set report $::env(OUTPUT_DB)
file mkdir [file dirname $report]

open_signoff_session $::env(INPUT_DB) [file rootname $::env(INPUT_DB)].spef $mode $corner \
    [file join [file dirname $report] liberty ${mode}_$corner]
report_corners report_final
report_crossings report_final $mode
if {$mode eq "func"} {
    report_clock_structure report_final [north_port_registers]
}

set out [open $report w]
puts $out "Extracted timing of tgen, mode $mode, corner $corner"
close $out
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout input_pin net} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
