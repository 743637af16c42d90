# ---------------------------------------------------------------------------
# extraction.tcl : parasitic extraction of the routed tgen
# ---------------------------------------------------------------------------

# The platform gives the power-only layers no resistance, which stops
# extraction, so they get the extraction rules' values.
#
# The extraction rules give the vias no resistance. The platform's RC
# settings give each cut layer one for estimates (set_layer_rc -via, in
# kilohms, the unit of the kit's Liberty), and the cut layers take those
# values here, so that every extracted net carries its vias' resistance.
# Without them the extracted clock and data paths were faster than in
# sign-off's own extraction, which counts the vias: run P08's sign-off at
# FF read scan_in[9] in shift mode at -0.7 ps of hold, which the flow's
# one-corner session put above 3 ps.
proc set_via_resistances {} {
    set handle [open $::platform(SET_RC_TCL)]
    set lines [split [read $handle] "\n"]
    close $handle
    set count 0
    foreach line $lines {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> via kilohms]} {
            set layer [[ord::get_db_tech] findLayer $via]
            if {$layer eq "NULL" || ![string is double -strict $kilohms]} {
                error "extraction: unusable via resistance line: $line"
            }
            $layer setResistance [expr {$kilohms * 1000.0}]
            incr count
        }
    }
    if {!$count} {
        error "extraction: no via resistance in $::platform(SET_RC_TCL)"
    }
    puts "extraction: resistance of $count cut layers from [file tail $::platform(SET_RC_TCL)]"
}

proc extract_layout {spef} {
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    set_via_resistances
    set rules $::platform(PLATFORM_DIR)/rcx_patterns.rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    file delete tgen.totCap
}

# ASAP7 has one set of extraction rules, so every loaded corner reads the
# same SPEF.
proc read_layout_parasitics {spef} {
    foreach corner $::loaded_corners {
        read_spef -corner $corner $spef
    }
}
