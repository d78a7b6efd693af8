source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/reports.tcl
set ::clock_tree_built 1
read_modes
set reports $::env(STAGE_DIR)

# PARTITION PIN DIODES
# Sign-off's antenna check found a long Metal4 wire at a partition input that the router's own check
# passed, since the two read the abstract's pin areas differently. Every partition input, and every
# gate that a partition drives, therefore gets a diode beside it before global routing.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set protected {}
foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "raycast_partition"} continue
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            lappend protected $iterm
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lappend protected $load
                }
            }
        }
    }
}
set diodes {}
foreach iterm $protected {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {$x < $die_middle ? $x + [ord::microns_to_dbu 1.0] : $x - [ord::microns_to_dbu 3.0]}]
    set instance [odb::dbInst_create $block $diode partition_diode_[llength $diodes]]
    $instance setLocation $x $y
    $instance setPlacementStatus PLACED
    [$instance findITerm A] connect [$iterm getNet]
    lappend diodes [$instance getName]
}
global_connect
detailed_placement
set_dont_touch [get_cells $diodes]
check_placement -verbose
puts "partition pin diodes: [llength $diodes]"

# GLOBAL ROUTE
# Metal2 carries the cells' pin access and is held lightly loaded, which speeds up detailed routing.
# Metal3 keeps most of its tracks, because the west channel's port wires run on it and on Metal5, and
# at 0.5 the channel's gcells were full on paper. The route must end without overflow.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -congestion_report_file $reports/congestion.rpt -guide_file $reports/route.guide
channel_report $reports/route.guide $reports/channel.rpt
estimate_parasitics -global_routing
file mkdir $reports/global
stage_reports $reports/global
clock_reports $reports/global/clock

# ANTENNAS
# The partition's abstract states the gate and diffusion area behind each of its pins, so repair
# sees the nets that cross its edge.
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
check_placement -verbose

# FILL
# Plain fill cells only, placed before detailed routing. The decap cells break Metal1 spacing.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# DETAILED ROUTE
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# ROUTED REPAIR
# Extraction moves clock pins later than the placement estimate, which eats the hold margin at the
# memories and the partition buses, so hold is repaired again on extracted wires. Sign-off's
# extraction takes up to 0.06 ns more from endpoints under 0.2 ns, so 0.1 ns is kept.
source [file dirname [info script]]/../cut_resistance.tcl
kit_cut_resistances
routed_hold_repair 0.1 $reports/route_drc.rpt
set_thread_count $::env(THREADS)
check_antennas -report_file $reports/antenna.rpt
wiring_check

write_db $reports/route.odb
write_def $reports/route.def
