source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/reports.tcl
estimate_parasitics -placement

# CLOCK TREE
# Each partition clock pin is a sink whose latency is the partition's own insertion delay, which the
# tree builder takes from the max_clock_tree_path of the partition's timing view. The partition pins,
# which meet near the middle of the spine, are therefore fed first, and the top's own registers and
# memories, which lie close to the root, are delayed to the same total. The fanout limit of 8 binds
# the tree too, so leaf clusters hold 8 sinks at most. The slew aim keeps the memory clock pins well
# under 0.2 ns, where their input hold would grow.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.25 -max_slew 0.15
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
# Hold into the memories (up to 0.58 ns of input hold at fast) and on the partition buses, where the
# two levels' latencies meet, is met with 0.1 ns in hand, since less left nothing at sign-off. Every
# scene counts, so the shift paths get their delay cells too.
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
