source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/reports.tcl
estimate_parasitics -placement

# CLOCK TREE
# The fanout limit of 8 binds the tree too, so leaf clusters hold 8 sinks at most. The trunk from the
# pin in the south-west corner to the banks in the north-east is buffered every 40 rows. The skew
# limit keeps the port registers together, since the tree builder would otherwise spend skew on timing.
clock_tree_synthesis -sink_clustering_size 8 -distance_between_buffers 151.2 -max_skew 0.15
report_cts -out_file $::env(STAGE_DIR)/cts.rpt

# Port budgets count from the registers' mean clock arrival, so the constraints are read again once
# the tree stands.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
clock_reports $::env(STAGE_DIR)/tree

# SETUP REPAIR
repair_timing -setup -setup_margin 0.1
detailed_placement

# HOLD REPAIR
# The SRAMs' address and data hold (up to 0.58 ns at fast) is met with 0.1 ns in hand, which routing
# and extraction partly use up. Every scene counts, so the shift paths get their delay cells too.
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

write_db $::env(STAGE_DIR)/cts.odb
write_def $::env(STAGE_DIR)/cts.def

# REPORTS
estimate_parasitics -placement
clock_reports $::env(STAGE_DIR)/clock
hold_share $::env(STAGE_DIR)/hold_share.rpt
stage_reports $::env(STAGE_DIR)
