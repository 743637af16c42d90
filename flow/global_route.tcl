# ---------------------------------------------------------------------------
# global_route.tcl : global routing and antenna repair of tgen
# ---------------------------------------------------------------------------

# The stage peaks at about 3.6 GB.
source flow/route_memory.tcl
require_memory global_route 8

source flow/corners.tcl
source flow/clock_estimate.tcl
open_corners $::env(INPUT_DB)
set_clock_wire_model
read_mode func 1
set_dont_use $platform(DONT_USE_CELLS)

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir/reports

# ===========================================================================
# Global route
# ===========================================================================

set_global_routing_layer_adjustment $signal_bottom_layer-$signal_top_layer 0.25
tee -variable routing_log [list global_route \
    -congestion_iterations 50 \
    -congestion_report_file $stage_dir/reports/congestion.rpt \
    -verbose]
foreach line [split $routing_log "\n"] {
    if {[regexp {^Total\s} $line]} {
        puts "global_route: resources and overflow, [regsub -all {\s+} $line { }]"
    }
}

# ===========================================================================
# Electrical repair on global wires
# ===========================================================================

# Placement estimates miss the detours of the routed wires and the clock
# wires' own layers, so slew, capacitance, setup and hold are repaired
# again on the global routes, with margins for the detailed route, and
# only the nets that change are routed again. Setup is repaired by Vt
# swaps alone. The serializer ports are matched one corner at a time after
# routing and stay out of this two-corner repair.
global_route -start_incremental
estimate_parasitics -global_routing
estimate_clock_nets

set_false_path -to [get_ports {ser_data[*]}]
# The lane registers' output nets keep their fixed inverters alone.
set lane_clock_nets [concat [lane_clock_nets] [get_nets -of_objects [get_pins u_lane_out_*.ser_data*/QN]]]
set_dont_touch $lane_clock_nets
# Margins from run P06, whose sign-off still found slew up to 334 ps
# (limit 320) on nets that this repair had passed at a 20% margin, and
# scan input hold 4.3 ps short at FF after a 5 ps margin here.
repair_design -slew_margin 35 -cap_margin 10
repair_timing -setup -setup_margin 10 -max_passes 1000 -sequence vt_swap \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -skip_size_down
repair_timing -hold -hold_margin 10 -max_buffer_percent 2
unset_dont_touch $lane_clock_nets
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_repair.rpt

# The legalization and rerouting of this round move the new buffers and
# their wires: in run P07 hold at FF fell from the repair's +10.0 ps to
# -7.0 ps here, and to -9.2 ps after detailed routing, on scan inputs. A
# second hold round on the rerouted wires brought it back to +10.0 ps in a
# trial on P07's tree database (run record P07, section 4).
global_route -start_incremental
estimate_parasitics -global_routing
estimate_clock_nets
set_dont_touch $lane_clock_nets
repair_timing -hold -hold_margin 10 -max_buffer_percent 1
unset_dont_touch $lane_clock_nets
detailed_placement
check_placement -verbose
global_route -end_incremental

# ===========================================================================
# Antennas
# ===========================================================================

# ASAP7 has no diode cell, so the repair can only move wires up a layer.
repair_antennas -jumper_only -iterations 3
check_antennas -report_file $stage_dir/reports/antenna_global.rpt

# ===========================================================================
# Timing on global wires
# ===========================================================================

# The estimate is kept, one SPEF a corner, for the comparison with the
# extracted timing of the detailed route (make estimate-compare).
estimate_parasitics -global_routing -spef_file $stage_dir/reports/global_estimate.spef
estimate_clock_nets $stage_dir/reports/global_estimate.spef
report_corners global_route
report_clock_structure global_route [north_port_registers]
report_checks -path_delay max -scenes slow -group_path_count 5 -format end \
    > $stage_dir/reports/global_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end \
    > $stage_dir/reports/global_hold.rpt

write_db $::env(OUTPUT_DB)
