# ---------------------------------------------------------------------------
# power.tcl : power grid of tgen
# ---------------------------------------------------------------------------

source flow/settings.tcl
open_stage $::env(INPUT_DB)

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ===========================================================================
# Core grid
# ===========================================================================

# The block's supply pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# Mesh, power only
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4

# The M1 and M2 rails carry the same current side by side, so one V1 cut
# every 0.54 um joins them well enough (the rails drop far under their
# 7 mV share, Specification section 7.2). pdngen's own array puts a cut
# every 36 nm, 3.65 million in all, and the detailed router holds their
# shapes for each worker's region, which set its peak memory (run record
# P06, section 3); at 0.54 um there are about 244,000.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch 0.54
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Wider cut pitches than pdngen's own: its V6 arrays break the deck's 45 nm
# cut spacing, and its V8 arrays break the stream-out check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ===========================================================================
# Memory grids
# ===========================================================================

# The memories' supply rails run east-west on M4 across their full width, so
# M5 straps over each memory join them and reach the core M6 straps.
set memories {}
foreach inst [macro_instances] {
    lappend memories [[$inst getMaster] getName]
}
define_pdn_grid -macro -name memories -cells [lsort -unique $memories] \
    -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe  -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

write_db $::env(OUTPUT_DB)
