source [file dirname [info script]]/views.tcl
read_db $::env(STAGE_INPUT)
set MODE func
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_sdfbbp_* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# Signals route up to TopMetal1 outside the partitions. Metal1 is left to the cells' pins and rails.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]

# GLOBAL PLACEMENT
# Global placement and a first legalization take the west channel's partial blockage as full, since at
# any density it lets the ports at the channel's mouth draw port registers into it. The blockage is then
# lifted, so that the port buffers and repeaters of repair, which the channel is for, are legalized there.
set channel_blockages [lmap blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0} continue
    set blockage
}]
if {![llength $channel_blockages]} {
    error "the floorplan has no partial blockage over the west channel"
}
foreach blockage $channel_blockages {
    $blockage setMaxDensity 0
}
global_placement -timing_driven -routability_driven -density 0.62 -random_seed 1
detailed_placement
set channel_boxes {}
foreach blockage $channel_blockages {
    set box [$blockage getBBox]
    lappend channel_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}

# SCAN CHAINS
# The partitions' chains are joined in the RTL. The top's own flops form chain 4 on clk and chain 5 on
# ring_clk.
set scan_chains {{clk scan_in[4] scan_out[4]} {ring_clk scan_in[5] scan_out[5]}}
set scan_sync_first_stages {*stage_first*}
source [file dirname [info script]]/../scan_stitch.tcl
write_db $::env(STAGE_DIR)/global.odb

# REPAIR
# Every port that switches gets a buffer of its own, which later repairs keep.
estimate_parasitics -placement
set_opt_config -keep_port_buffers 1
buffer_ports
repair_design
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# SPARE CELLS
# Groups on an even grid over the spine and the west channel, fixed before the detailed placement.
# Centres at most 215 um apart leave every cell within about 150 um of one.
set spare_regions {}
foreach region {spine channel} {
    set box {}
    foreach row [$block getRows] {
        if {![string match ${region}_* [$row getName]]} continue
        set r [$row getBBox]
        if {![llength $box]} {
            set box [list [$r xMin] [$r yMin] [$r xMax] [$r yMax]]
        }
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$r xMin])}] [expr {min($y0, [$r yMin])}] [expr {max($x1, [$r xMax])}] [expr {max($y1, [$r yMax])}]]
    }
    if {![llength $box]} {
        error "no rows of the $region"
    }
    lappend spare_regions [list $region {*}[lmap value $box { expr {$value / double([$block getDbUnitsPerMicron])} }]]
}
set spare_pitch 215.0
set spare_clock clk
source [file dirname [info script]]/../spare_cells.tcl

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring

# CHANNEL FOR REPEATERS
# Repair and legalization can still leave a logic cell in the west channel. With the buffers and
# inverters there locked, a full blockage over the channel moves any other cell out of it.
set locked {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_inv_* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    foreach box $channel_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            lappend locked $inst
            $inst setPlacementStatus LOCKED
            break
        }
    }
}
set channel_walls [lmap box $channel_boxes { odb::dbBlockage_create $block {*}$box }]
detailed_placement
foreach wall $channel_walls {
    odb::dbBlockage_destroy $wall
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

write_db $::env(STAGE_DIR)/placed.odb
write_def $::env(STAGE_DIR)/placed.def
write_verilog $::env(STAGE_DIR)/placed.v

# REPORTS
estimate_parasitics -placement
set reports $::env(STAGE_DIR)
source [file dirname [info script]]/regions.tcl
report_regions $reports/regions.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/hold.rpt
report_worst_slack -max -digits 3 > $reports/summary.rpt
report_tns -digits 3 >> $reports/summary.rpt
report_worst_slack -min -digits 3 >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
set memory_outputs [get_pins -of_objects [get_cells * -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == output"]
report_checks -path_delay max -through $memory_outputs -group_path_count 4 -digits 3 > $reports/read_stage.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_cell_usage > $reports/cells.rpt
