# ---------------------------------------------------------------------------
# shift_repair.tcl : hold repair of the scan chains of tgen
# ---------------------------------------------------------------------------

source flow/corners.tcl
open_corners $::env(INPUT_DB)
set_clock_wire_model
set_dont_use $platform(DONT_USE_CELLS)

# The chains run QN to SI between neighbours on different leaves, so
# shift mode gets a hold repair of its own. Its buffers go ahead of the SI
# pins and leave the functional paths unchanged.
read_mode shift 1
estimate_parasitics -placement
report_corners shift_repair

# The lane registers' output nets keep their fixed inverters alone.
set lane_clock_nets [concat [lane_clock_nets] [get_nets -of_objects [get_pins u_lane_out_*.ser_data*/QN]]]
set_dont_touch $lane_clock_nets
repair_timing -hold -hold_margin 15 -max_buffer_percent 10
unset_dont_touch $lane_clock_nets

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners shift_repair

write_db $::env(OUTPUT_DB)
