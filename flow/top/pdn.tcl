source [file dirname [info script]]/views.tcl
read_db $::env(STAGE_INPUT)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# TopMetal2 straps run across the die and are fed at both ends on the west and east edges. The offset, which
# pdngen takes at the first strap's centre line, puts one strap of each net over the west channel.
set block [ord::get_db_block]
set channel_south [ord::dbu_to_microns [[[$block findInst u_partition_sw] getBBox] yMax]]
set upper_pitch 60.0
set upper_width 10.0
set upper_offset [expr {fmod($channel_south + 20.0, $upper_pitch)}]
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
# VDD and VSS TopMetal1 straps alternate every 15 um, so that a VDD strap crosses the 39 um band of each
# memory's VDD! pins along its pin edge.
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 30.0 -offset 6.0 -spacing 12.8
add_pdn_stripe -grid top -layer TopMetal2 -width $upper_width -pitch $upper_pitch -offset $upper_offset \
    -spacing [expr {$upper_pitch / 2 - $upper_width}] -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# PARTITIONS
# The partitions' TopMetal1 supply pins meet the TopMetal2 straps that cross them.
define_pdn_grid -name partitions -macro -cells raycast_partition -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SPINE MEMORIES
# Turned a quarter, the memories' Metal4 supply pins run east to west, parallel to TopMetal2, so the spine's
# TopMetal1 straps reach them through via stacks.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE \
    -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {Metal4 TopMetal1}

# EASTERN GAP
# The 30 um gap between the eastern pair holds no rows. TopMetal1 stubs there meet the TopMetal2 straps
# only at their edges, and pdngen bridged them with a narrow TopMetal2 strap 4.95 um from a full one, under
# the 5 um of rule TM2.bR. An obstruction keeps TopMetal1 straps out of the gap while the grid is built.
set gap_box [list [[[$block findInst u_partition_ne] getBBox] xMin] [[[$block findInst u_partition_se] getBBox] yMax] \
    [[$block getDieArea] xMax] [[[$block findInst u_partition_ne] getBBox] yMin]]
set gap_obstruction [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer TopMetal1] {*}$gap_box]

pdngen
odb::dbObstruction_destroy $gap_obstruction

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# FEED POINTS
# Sign-off's drop analysis feeds each net at both ends of its TopMetal2 straps, 1 um inside the west and
# east edges, as the package does. The points are written as the entries of its [power] sources.
set die [$block getDieArea]
set sources [open $::env(STAGE_DIR)/sources.toml w]
foreach net {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
            if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} continue
            set y [ord::dbu_to_microns [expr {([$wire yMin] + [$wire yMax]) / 2}]]
            foreach x [list [expr {[ord::dbu_to_microns [$wire xMin]] + 1.0}] [expr {[ord::dbu_to_microns [$wire xMax]] - 1.0}]] {
                lappend points [format {["TopMetal2", %.2f, %.2f]} $x $y]
            }
        }
    }
    if {![llength $points]} {
        error "no TopMetal2 strap of $net spans the die"
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

write_db $::env(STAGE_DIR)/pdn.odb
write_def $::env(STAGE_DIR)/pdn.def
