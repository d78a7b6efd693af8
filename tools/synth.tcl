set top $::env(TOP)
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# The standard cells come first, because the first library sets the units.
read_liberty $::env(STDCELL_SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}
# The technology LEF gives the wires of the process, so no wire load model is used.
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# Scan flops go in after the floorplan, clock gates only where the RTL instantiates them,
# and delay cells are kept for hold repair.
set_dont_use {sg13g2_sdfbbp_* sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold
              sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# RTL
read_rtl -top $top {*}$::env(RTL_FILES)

# Registers keep their names and polarity for the sign-off's register check and the equivalence proof.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
set MODE func
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# An always-enabled clock gate would be removed as a wire.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# The stages guide the equivalence proof of the netlists that the flow writes from this one.
synthesize -effort high -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/synth.v
report_cell_usage > $out_dir/cells.txt
report_results > $out_dir/results.txt
report_checks -path_count 20 > $out_dir/timing.txt
write_register_record $out_dir/registers.tsv
