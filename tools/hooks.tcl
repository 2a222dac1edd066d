# ------------------------------------------------------------------
# hooks.tcl         Layout tool's own commands for the flow
# ------------------------------------------------------------------

# Hold repair that pads only the ends that miss the margin
proc repair_hold_missed {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Hold repair on a routed block, with extraction and routing after each
# round
proc repair_hold_routed {margin rules drc_report} {
    repair_routed_timing -hold_margin $margin -hold_args [list -hold_missed_only] \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -output_drc $drc_report]
}

# Estimates that foretell extraction: without the rules, estimates on
# global routes price the clock trunks by the layers that the global
# router chose for them, which put the top's gated branches about 55 ps
# later at FF than extraction of the routed layout does.
proc estimate_as_extracted {rules} {
    set_extraction_rules_file $rules
}

# Setup repair in steps that change a few cells at a time, each timed.
# Without it the repair before detailed routing sizes all cells together,
# most of them on paths that meet.
proc repair_setup_few_cells {} {
    repair_timing -setup -few_cells
}

# Setup repair that may spend area on paths it can close
proc set_repair_reach {} {
    set_opt_config -area_per_period 20 -close_reachable 1
}

# Extraction for the timing views
proc extract_for_views {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Setup repair on a routed block for the ends that a threshold-voltage
# swap leaves short, with extraction and routing after each round. Hold
# is not repaired here, since the routing stage padded it already.
proc repair_setup_routed {setup_margin rules drc_report} {
    repair_routed_timing -setup_margin $setup_margin -skip_hold \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -output_drc $drc_report]
}
