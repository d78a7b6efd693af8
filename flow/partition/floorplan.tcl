source [file dirname [info script]]/views.tcl
read_verilog $::env(NETLIST)
link_design raycast_partition
set MODE func
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# OUTLINE
# The outline is fixed at 1271.52 x 1149.12 um since the RTL freeze, so that a new netlist moves no
# instance, channel or pin of the top. The specification's section Sizes derives it. The stage fails
# when the netlist, with every flop at its scan twin's area and 7 % for the port and repair buffers of
# placement, would fill more than 52 % of the rows beside the banks' keep-outs.
set site_width 0.48
set row_height 3.78
set die_width 1271.52
set die_height [expr {304 * $row_height}]
set core_left [expr {20 * $site_width}]
set east_margin [expr {83 * $site_width}]
set core_bottom [expr {2 * $row_height}]
set core_right [expr {$die_width - $east_margin}]
set core_top [expr {$die_height - $core_bottom}]
set core_height [expr {$core_top - $core_bottom}]
set halo 10.0
set band 120.0
proc snap {value pitch} {
    expr {round($value / $pitch) * $pitch}
}

set bank_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set bank_y [list \
    $core_bottom \
    [expr {$core_bottom + [snap [expr {$bank_height + $band}] $row_height]}] \
    [expr {$core_top - [snap [expr {2 * $bank_height + $band}] $row_height]}] \
    [expr {$core_top - $bank_height}]]

# ROW BUDGET
# Rows in the bank column are those that no bank's keep-out touches.
set free_rows 0
for {set row_bottom $core_bottom} {$row_bottom < $core_top - 0.5 * $row_height} {set row_bottom [expr {$row_bottom + $row_height}]} {
    set free 1
    foreach y $bank_y {
        if {$row_bottom + $row_height > $y - $halo && $row_bottom < $y + $bank_height + $halo} {
            set free 0
        }
    }
    incr free_rows $free
}
set column_width [expr {$bank_width + $halo + $site_width}]
set column_rows [expr {$free_rows * $row_height * $column_width}]
set strip_width [expr {$core_right - $core_left - $column_width}]
set row_area [expr {$column_rows + $strip_width * $core_height}]

set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    regsub {^sg13g2_dfrbp} [$master getName] sg13g2_sdfrbp twin_name
    set twin [[ord::get_db] findMaster $twin_name]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
}
set placement_growth 1.07
set utilization_limit 0.52
set utilization [expr {$cell_area * $placement_growth / $row_area}]
set figures [format "cells %.0f um2 with scan, %.0f um2 at placement, rows %.0f um2 (bank column %.0f um2, strip %.2f um), %.2f %% of the rows, die %.2f x %.2f um" \
    $cell_area [expr {$cell_area * $placement_growth}] $row_area $column_rows $strip_width [expr {100 * $utilization}] $die_width $die_height]
puts "floorplan: $figures"
if {$utilization > $utilization_limit} {
    error "the netlist would fill the fixed rows past [expr {round(100 * $utilization_limit)}] % at placement: $figures"
}

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# TRACKS
# Tracks follow the cells' grid (0.48 um sites, 0.42 um in rows), except on Metal3, which keeps the
# 0.48 um pitch of the pins so that every pin lies on a track in each of the top's orientations.
foreach layer {Metal1 Metal2 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.24 -x_pitch 0.48 -y_offset 0.21 -y_pitch 0.42
}
make_tracks Metal3 -x_offset 0.24 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.48
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MAP BANKS
# Two facing pairs along the east edge, R0 over MX, so that each pair's pin edges face a band of
# 120 um for the capture flops, byte selects and the bank side of the crossbar. The pairs sit flush
# with the core's top and bottom, and the lane rows between them take the rest (4 x 191.34 + 2 x 120
# leave about 130 um of the 1134 um core).
set banks [lsort [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]]} continue
    $inst getName
}]]
if {[llength $banks] != 4} {
    error "expected four map banks, found [llength $banks]: $banks"
}
set bank_x [expr {$core_left + [snap [expr {$core_right - $core_left - $bank_width - 0.5 * $site_width}] $site_width]}]
foreach bank $banks y $bank_y orientation {MX R0 MX R0} {
    place_macro -macro_name $bank -location [list $bank_x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $bank] setPlacementStatus FIRM
}

# KEEP-OUT
cut_rows -halo_width_x $halo -halo_width_y $halo

source [file dirname [info script]]/../scan_replace.tcl

# PINS
# Every port sits on the west edge on Metal3 at one track pitch, from the south end upwards: the clock
# first, nearest the die centre in the north-east placement, then the reset, the three port groups and
# the test ports.
set pin_order {clk rst_n
    result_valid result_ready result_data*
    dispatch_valid dispatch_ready dispatch_data*
    map_write_valid map_write_ready map_write_data*
    scan_en test_mode scan_in* scan_out*}
set ports {}
foreach pattern $pin_order {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    if {![llength $matched]} {
        error "no port matches $pattern"
    }
    lappend ports {*}$matched
}
if {[llength $ports] != [llength [all_inputs]] + [llength [all_outputs]]} {
    error "the pin order covers [llength $ports] of [expr {[llength [all_inputs]] + [llength [all_outputs]]}] ports"
}
set pin_pitch 0.48
set pin_y [snap [expr {$core_bottom + 5.0}] $pin_pitch]
foreach port $ports {
    place_pin -pin_name $port -layer Metal3 -location [list 0 $pin_y] -force_to_die_boundary
    set pin_y [expr {$pin_y + $pin_pitch}]
}

write_db $::env(STAGE_DIR)/floorplan.odb
write_def $::env(STAGE_DIR)/floorplan.def
