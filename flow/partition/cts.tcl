source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/reports.tcl
estimate_parasitics -placement

# CLOCK GATES AT THEIR SINKS
# The placer leaves a gate near its enable logic, up to 340 um from the registers that it feeds. Each
# gate goes to the centre of its sinks, so that the subtree behind it starts there and its enable, which
# has most of a cycle, takes the long wire instead of the clock.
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
# Inverters alone, since a buffer burns about twice their internal power for the same drive. The
# fanout limit of 8 binds the clock nets too, so clusters hold 8 sinks within 150 um, and the slew aim
# of 140 ps at slow (about 100 ps at typical, under the 150 ps limit) lets weaker cells drive them.
# Without a distance between buffers the trunk keeps 9 to 14 cells from the pin to a register, where a
# buffer every 151.2 um had made 20 to 25. The skew limit keeps the port registers together, since the
# tree builder would otherwise spend skew on timing.
clock_tree_synthesis -buf_list {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16} -sink_clustering_size 8 \
    -sink_clustering_max_diameter 150 -max_slew 0.14 -max_skew 0.15 -apply_ndr none

# TRUNK RULE
# Nets that reach no register, bank or gate clock pin form the trunk. They are routed on Metal4 and
# Metal5 (the clock layers of the stage scripts) at twice the width and spacing, which halves their
# resistance and their coupling to the data wires beside them.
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

# TREE ON ROUTED ESTIMATES
# The tree builder joins sinks in two channels across a bank by straight lines, but the router takes
# those trunk nets round the banks' east ends at two to three times their length, and the branches
# behind them came up to 0.24 ns late at sign-off (release 1.4). The tree is therefore routed globally,
# with the vias at the technology LEF's resistance, and evened out on that estimate.
source [file dirname [info script]]/../cut_resistance.tcl
kit_via_estimates
global_route
estimate_parasitics -global_routing
clock_reports $::env(STAGE_DIR)/tree_routed
even_clock_tree 0.15
estimate_parasitics -global_routing
clock_reports $::env(STAGE_DIR)/tree_evened
estimate_parasitics -placement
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
