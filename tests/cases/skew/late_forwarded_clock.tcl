# ---------------------------------------------------------------------------
# late_forwarded_clock.tcl : one forwarded clock behind a buffer chain
# ---------------------------------------------------------------------------

source tests/cases/skew/cut.tcl

open_stage $::env(INPUT_DB)

set group $::env(LATE_GROUP)
set port  [get_ports "fwd_clk\[$group\]"]
if {[llength $port] != 1} {
    error "late_forwarded_clock: no port fwd_clk\[$group\]"
}

# Global routes are kept up to date for the edited nets.
global_route -start_incremental

# Chain ahead of the pin
for {set stage 0} {$stage < $::env(CHAIN_LENGTH)} {incr stage} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $port -buffer_name late_forwarded_clock_$stage
}
global_route -end_incremental

write_cut [chain_nets late_forwarded_clock_*] $::env(OUTPUT_DB)
puts "late_forwarded_clock: fwd_clk\[$group\] behind $::env(CHAIN_LENGTH) BUFx2"
