# ---------------------------------------------------------------------------
# detail_place.tcl : electrical repair and legal placement of tgen
# ---------------------------------------------------------------------------

source flow/settings.tcl
open_stage $::env(INPUT_DB)
read_sdc constraints/tgen_func.sdc
free_gate_controls func
set_dont_use $platform(DONT_USE_CELLS)

# Slew, capacitance and fanout
# The resizer leaves nets under case analysis alone, so scan_en, which
# reaches every flip-flop, is freed here to get its buffer tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
global_connect

# Legal rows
# optimize_mirroring stays out of every stage. It takes its candidates in
# order of net length, and nets of equal length in the order of a hash
# table keyed by object addresses, which change from run to run, so two
# runs of one stage flipped different cells (run record P11).
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db  $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
