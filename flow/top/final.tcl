source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/reports.tcl
set ::clock_tree_built 1
read_modes
set reports $::env(STAGE_DIR)

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $reports/final.odb
write_def $reports/final.def
write_verilog $reports/final.v

# ROUTED CHECKS
check_placement -verbose
check_antennas -report_file $reports/antenna.rpt
detailed_route -check_only -output_drc $reports/drc.rpt

# EXTRACTED TIMING
source [file dirname [info script]]/../cut_resistance.tcl
kit_cut_resistances
extract_routed_wires
write_spef $reports/final.spef
clock_reports $reports/clock
stage_reports $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
hold_share $reports/hold_share.rpt
