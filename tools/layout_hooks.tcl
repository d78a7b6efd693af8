# The router's own commands, which the stage scripts reach through these procedures only.

# Extraction of the routed wires with the platform's rules, for timing.
proc extract_routed_wires {} {
    set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# Hold repair on extracted wires after detailed routing, with the routing and extraction rerun each
# round.
proc routed_hold_repair {margin drc_report} {
    set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    repair_routed_timing -hold_margin $margin \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
        -route_args [list -output_drc $drc_report]
}

# Opens and dangling wires of the routed design.
proc wiring_check {} {
    check_wiring
}

# How the timer reads the inputs of one gate that carry one signal: "together" (its default) has them
# switch together, which slows the gate, and "apart" times them one by one.
proc joint_inputs {reading} {
    set_joint_inputs [dict get {together 1 apart 0} $reading]
}

# Evens out the standing clock tree on the current estimates, judged by skew alone.
proc even_clock_tree {max_skew} {
    repair_clock_tree -no_timing -max_skew $max_skew
}
