source [file dirname [info script]]/views.tcl
read_db $::env(STAGE_INPUT)
set MODE func
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_sdfbbp_* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# Metal1 is left to the cells' pins and rails, so signals route on Metal2 to Metal5.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# READ CAPTURE REGIONS
# The read stage leaves 0.77 ns for wire and skew, so the flops that capture a bank's read data are
# held in a strip of six rows just outside its keep-out, along its pin edge. The regions are closed to
# other cells, and at 40 um they left the bands a quarter full while the inner strip went over 65 %.
set halo 10.0
set strip 22.68
set dbu [$block getDbUnitsPerMicron]
foreach bank [$block getInsts] {
    if {![string match RM_IHPSG13_1P_512x64* [[$bank getMaster] getName]]} continue
    set capture {}
    foreach iterm [$bank getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getInst] isCore] && [[[$load getInst] getMaster] isSequential]} {
                lappend capture [$load getInst]
            }
        }
    }
    if {![llength $capture]} {
        error "no capture flops found at [$bank getName]"
    }
    set box [$bank getBBox]
    if {[$bank getOrient] eq "MX"} {
        set strip_bottom [expr {[$box yMax] + int($halo * $dbu)}]
    } else {
        set strip_bottom [expr {[$box yMin] - int(($halo + $strip) * $dbu)}]
    }
    set name "capture_[string map {. _ [ _ ] _ / _} [$bank getName]]"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $strip_bottom [$box xMax] [expr {$strip_bottom + int($strip * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst [lsort -unique $capture] {
        $group addInst $inst
    }
    puts "place: [llength [lsort -unique $capture]] capture flops of [$bank getName] in $name"
}

# BANK ORDER
# The banks from south to north, for the utilization report's regions.
set banks [lsort -integer -index 0 [lmap bank [$block getInsts] {
    if {![string match RM_IHPSG13_1P_512x64* [[$bank getMaster] getName]]} continue
    list [[$bank getBBox] yMin] [$bank getBBox]
}]]

# The rows between the two bank pairs are open to the lanes, as the floorplan plans, so that the
# inner strip keeps room for the clock tree and the repairs. A blockage that kept them for wires
# alone left the strip at 68 % once routed, and a repeater on a crossbar select net between the
# bands had nowhere to go.

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.65 -random_seed 1

# SCAN CHAINS
set scan_chains {{clk scan_in[0] scan_out[0]} {clk scan_in[1] scan_out[1]}}
set scan_sync_first_stages {*stage_first*}
source [file dirname [info script]]/../scan_stitch.tcl
write_db $::env(STAGE_DIR)/global.odb

# SPARE CELLS
# Groups on an even grid over the logic strip, the two bands and the lane rows, fixed before the
# detailed placement moves the logic around them. Centres at most 215 um apart leave every cell within
# about 150 um of one.
set core [$block getCoreArea]
set west [expr {([[lindex $banks 0 1] xMin] - int($halo * $dbu)) / double($dbu)}]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($dbu)} }]
set bank_edges [lmap bank $banks {
    list [expr {[[lindex $bank 1] yMin] / double($dbu) - $halo}] [expr {[[lindex $bank 1] yMax] / double($dbu) + $halo}]
}]
set spare_regions [list \
    [list strip [lindex $core_box 0] [lindex $core_box 1] $west [lindex $core_box 3]] \
    [list band_south $west [lindex $bank_edges 0 1] [lindex $core_box 2] [lindex $bank_edges 1 0]] \
    [list lane_rows $west [lindex $bank_edges 1 1] [lindex $core_box 2] [lindex $bank_edges 2 0]] \
    [list band_north $west [lindex $bank_edges 2 1] [lindex $core_box 2] [lindex $bank_edges 3 0]]]
set spare_pitch 215.0
set spare_clock clk
source [file dirname [info script]]/../spare_cells.tcl

# PORT BUFFERS
# Every port that switches gets a buffer of its own, which later repairs keep. A port register serves
# the whole partition and sits among its loads, up to 650 um from its pin, so the port's buffer drives
# that wire: it is a buf_4, held at that size, since the repairs otherwise shrink it to a buf_1 that
# takes 0.6 ns to drive the wire at slow.
set_opt_config -keep_port_buffers 1
buffer_ports -buffer_cell sg13g2_buf_4
set port_buffers 0
foreach inst [$block getInsts] {
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_buf_4"} {
        $inst setDoNotTouch 1
        incr port_buffers
    }
}
puts "place: $port_buffers port buffers held at sg13g2_buf_4"

# DETAILED PLACEMENT
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP REPAIR
# Timing is repaired at placement too, with ideal clocks, so that the placed netlist meets the period
# before the clock tree is built; the clock tree stage repairs again on its own latencies.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1
detailed_placement
check_placement -verbose

write_db $::env(STAGE_DIR)/placed.odb
write_def $::env(STAGE_DIR)/placed.def
write_verilog $::env(STAGE_DIR)/placed.v

# REPORTS
estimate_parasitics -placement
set reports $::env(STAGE_DIR)
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/hold.rpt
report_worst_slack -max -digits 3 > $reports/summary.rpt
report_worst_slack -min -digits 3 >> $reports/summary.rpt
report_wns -digits 3 >> $reports/summary.rpt
report_tns -digits 3 >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
set bank_outputs {}
foreach bank [$block getInsts] {
    if {[string match RM_IHPSG13_1P_512x64* [[$bank getMaster] getName]]} {
        set pattern [string map {[ \\[ ] \\]} [$bank getName]]
        lappend bank_outputs {*}[get_pins -of_objects [get_cells $pattern] -filter "direction == output"]
    }
}
report_checks -path_delay max -through $bank_outputs -group_path_count 4 -digits 3 > $reports/read_stage.rpt
set bank_inputs {}
foreach bank [$block getInsts] {
    if {[string match RM_IHPSG13_1P_512x64* [[$bank getMaster] getName]]} {
        set pattern [string map {[ \\[ ] \\]} [$bank getName]]
        lappend bank_inputs {*}[get_pins -of_objects [get_cells $pattern] -filter "direction == input"]
    }
}
report_checks -path_delay max -to $bank_inputs -group_path_count 8 -digits 3 > $reports/bank_inputs.rpt
report_checks -path_delay max -group_path_count 1000 -format end -digits 3 > $reports/endpoints.rpt
report_cell_usage > $reports/cells.rpt

# CAPTURE DISTANCES
set capture_report [open $reports/capture.rpt w]
set worst 0.0
foreach bank [$block getInsts] {
    if {![string match RM_IHPSG13_1P_512x64* [[$bank getMaster] getName]]} continue
    set farthest 0.0
    foreach iterm [$bank getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal] || ![[[$load getInst] getMaster] isSequential]} continue
            set box [[$load getInst] getBBox]
            set dx [expr {max(0, max([$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax]))}]
            set dy [expr {max(0, max([$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax]))}]
            set farthest [expr {max($farthest, ($dx + $dy) / double($dbu))}]
        }
    }
    puts $capture_report [format "%-40s farthest capture flop %.1f um from its read-data pin" [$bank getName] $farthest]
    set worst [expr {max($worst, $farthest)}]
}
puts $capture_report [format "worst %.1f um" $worst]
close $capture_report

# UTILIZATION BY REGION
# Cell area over the row area left after the keep-outs, in the inner strip, the two bands between
# facing banks and the lane rows between the pairs.
set core [$block getCoreArea]
set west [expr {[[lindex $banks 0 1] xMin] - int($halo * $dbu)}]
set regions [list \
    strip [list [$core xMin] [$core yMin] $west [$core yMax]] \
    band_south [list $west [[lindex $banks 0 1] yMax] [$core xMax] [[lindex $banks 1 1] yMin]] \
    lane_rows [list $west [[lindex $banks 1 1] yMax] [$core xMax] [[lindex $banks 2 1] yMin]] \
    band_north [list $west [[lindex $banks 2 1] yMax] [$core xMax] [[lindex $banks 3 1] yMin]] \
    all [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
set utilization_report [open $reports/utilization.rpt w]
foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    set rows 0.0
    foreach row [$block getRows] {
        set r [$row getBBox]
        set w [expr {min($x1, [$r xMax]) - max($x0, [$r xMin])}]
        set h [expr {min($y1, [$r yMax]) - max($y0, [$r yMin])}]
        if {$w > 0 && $h > 0} {
            set rows [expr {$rows + double($w) * $h}]
        }
    }
    set cells 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set b [$inst getBBox]
        set cx [expr {([$b xMin] + [$b xMax]) / 2}]
        set cy [expr {([$b yMin] + [$b yMax]) / 2}]
        if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
            set cells [expr {$cells + double([$b dx]) * [$b dy]}]
        }
    }
    set scale [expr {double($dbu) * $dbu}]
    puts $utilization_report [format "%-11s rows %9.0f um2  cells %9.0f um2  utilization %5.1f %%" \
        $name [expr {$rows / $scale}] [expr {$cells / $scale}] [expr {$rows > 0 ? 100.0 * $cells / $rows : 0}]]
}
close $utilization_report

# CELL COUNTS
set counts [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set kind macro
    } elseif {[string match *tie* $master]} {
        set kind tie
    } elseif {[string match *buf* $master] || [string match *dlygate* $master]} {
        set kind buffer
    } elseif {[string match *lgcp* $master]} {
        set kind clock_gate
    } elseif {[[$inst getMaster] isSequential]} {
        set kind flop
    } else {
        set kind logic
    }
    dict incr counts $kind
}
set count_report [open $reports/counts.rpt w]
dict for {kind count} $counts {
    puts $count_report [format "%-10s %6d" $kind $count]
}
puts $count_report [format "%-10s %6d" "cells" [expr {[dict get $counts flop] + [dict get $counts logic] + [dict get $counts clock_gate]}]]
close $count_report
