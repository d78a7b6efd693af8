source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/reports.tcl
set ::clock_tree_built 1
read_modes
set reports $::env(STAGE_DIR)

# GLOBAL ROUTE
# Metal2 carries the cells' pin access and is held lightly loaded, which speeds up detailed routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $reports/congestion.rpt -guide_file $reports/route.guide
estimate_parasitics -global_routing
stage_reports $reports/global

# ANTENNAS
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
detailed_route -output_drc $reports/route_drc.rpt

# ROUTED REPAIR
# Extraction moves the banks' clock pins later than the tree's estimate, which eats the hold margin
# at their data pins, so hold is repaired again on extracted wires, with the routing rerun each round.
# Sign-off's extraction takes up to 0.06 ns more from endpoints under 0.2 ns, so 0.1 ns is kept. The
# extraction takes the technology LEF's cut resistances, as sign-off's does.
source [file dirname [info script]]/../cut_resistance.tcl
kit_cut_resistances
routed_hold_repair 0.1 $reports/route_drc.rpt

# ANTENNAS AFTER REPAIR
# The repair's rounds reroute nets, and the router reads a net's antenna ratio up to 14 % under
# sign-off's (179 against 204 on a bank address net, over the limit of 200), so every net within 15 %
# of the limit gets a diode or a bridge on its routes.
repair_antennas sg13g2_antennanp -ratio_margin 15
detailed_route -output_drc $reports/route_drc.rpt
set_thread_count $::env(THREADS)
check_antennas -report_file $reports/antenna.rpt
wiring_check

write_db $reports/route.odb
write_def $reports/route.def
