# ---------------------------------------------------------------------------
# extraction.tcl : parasitic extraction of the routed tgen
# ---------------------------------------------------------------------------

# The platform gives the power-only layers no resistance, which stops
# extraction, so they get the extraction rules' values.
proc extract_layout {spef} {
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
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
