source [file dirname [info script]]/views.tcl
read_verilog $::env(NETLIST)
link_design raycast_partition
set MODE func
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# OUTLINE
# The die is 2542 sites by 304 rows (1220.16 x 1149.12 um). The core keeps 20 sites and 2 rows from
# the edge for the pins and the grid's ends.
set site_width 0.48
set row_height 3.78
set die_width [expr {2542 * $site_width}]
set die_height [expr {304 * $row_height}]
set core_left [expr {20 * $site_width}]
set core_bottom [expr {2 * $row_height}]
set core_right [expr {$die_width - $core_left}]
set core_top [expr {$die_height - $core_bottom}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/make_tracks.tcl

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
set bank_master [[[ord::get_db_block] findInst [lindex $banks 0]] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set band 120.0
proc snap {value pitch} {
    expr {round($value / $pitch) * $pitch}
}
set bank_x [expr {$core_left + [snap [expr {$core_right - $core_left - $bank_width - 0.5 * $site_width}] $site_width]}]
set bank_y [list \
    $core_bottom \
    [expr {$core_bottom + [snap [expr {$bank_height + $band}] $row_height]}] \
    [expr {$core_top - [snap [expr {2 * $bank_height + $band}] $row_height]}] \
    [expr {$core_top - $bank_height}]]
foreach bank $banks y $bank_y orientation {MX R0 MX R0} {
    place_macro -macro_name $bank -location [list $bank_x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $bank] setPlacementStatus FIRM
}

# KEEP-OUT
cut_rows -halo_width_x 10 -halo_width_y 10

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
