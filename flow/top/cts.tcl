source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/reports.tcl
estimate_parasitics -placement

# CLOCK GATES AT THEIR SINKS
# Each gate goes to the centre of the registers that it feeds, so that the subtree behind it starts
# there and its enable takes the long wire instead of the clock.
foreach inst [$block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} continue
    set x 0.0
    set y 0.0
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr sinks
    }
    if {$sinks} {
        $inst setLocation [expr {round($x / $sinks)}] [expr {round($y / $sinks)}]
    }
}
detailed_placement

# An enable that now runs several hundred microns to its gate gets buffers for slew and load.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# CLOCK TREE
# Each partition clock pin is a sink whose latency is the partition's own insertion delay, which the
# tree builder takes from the max_clock_tree_path of the partition's timing view. The partition pins,
# which meet near the middle of the spine, are therefore fed first, and the top's own registers and
# memories, which lie close to the root, are delayed to the same total. Release 1.3's partition tree
# is about 1 ns shorter than release 1.2's, so these branches need that much less delay. The tree uses
# inverters alone, as the partition's does. The fanout limit of 8 binds the tree too, so leaf clusters
# hold 8 sinks at most. The slew aim keeps the memory clock pins well under 0.2 ns, where their input
# hold would grow.
clock_tree_synthesis -buf_list {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16} -sink_clustering_size 8 \
    -max_skew 0.25 -max_slew 0.15 -apply_ndr none

# TRUNK RULE
# Nets that reach no register, memory, partition or gate clock pin form the trunk. They are routed on
# Metal4 to TopMetal1 (the clock layers of the stage scripts), at twice the width and spacing on Metal4
# and Metal5.
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set trunk 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
            set trunk 0
        }
    }
    if {$trunk} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "clock trunk: $trunk_nets nets with the rule clock_trunk"
report_cts -out_file $::env(STAGE_DIR)/cts.rpt

# Port budgets count from the registers' mean clock arrival, so the constraints are read again once
# the tree stands.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
clock_reports $::env(STAGE_DIR)/tree

# SCAN ORDER ALONG THE TREE
# A chain stitched by place alone shifts between registers on far branches of the tree, where the
# derates of the clock paths that they do not share eat the hold margin, and took 333 hold cells in
# release 1.3. The chains are stitched again along the tree. Steps whose capture clock arrives over
# 0.03 ns after the launch are counted.
set scan_chains {{clk scan_in[4] scan_out[4]} {ring_clk scan_in[5] scan_out[5]}}
set scan_sync_first_stages {*stage_first*}
set scan_arrival_scene shift_fast
set scan_skew_limit 0.03
source [file dirname [info script]]/../scan_restitch.tcl
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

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
