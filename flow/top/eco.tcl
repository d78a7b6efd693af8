source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/reports.tcl
set ::clock_tree_built 1
read_modes
set reports $::env(STAGE_DIR)
set db [ord::get_db]
set site [ord::microns_to_dbu 0.48]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the start database"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc loads {net} {
    expr {[llength [$net getITerms]] - 1}
}

# REGISTERS AGAINST THE NEW NETLIST
# The patch adds exactly the registers that the resynthesized RTL has and the start database lacks, and
# the database keeps every other register under the same name.
set netlist [open $::env(NETLIST)]
set new_registers {}
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*sg13g2_s?dfrbpq?_[0-9]+\s+\\?(\S+)\s+\(} $line -> name]} {
        lappend new_registers [string map {\\ {}} $name]
    }
}
close $netlist
set old_registers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        lappend old_registers [string map {\\ {}} [$inst getName]]
    }
}
set added_registers {}
foreach name $new_registers {
    if {$name ni $old_registers} {
        lappend added_registers $name
    }
}
set dropped_registers {}
foreach name $old_registers {
    if {$name ni $new_registers} {
        lappend dropped_registers $name
    }
}
puts "eco: [llength $new_registers] registers in the new netlist, [llength $old_registers] in the start database"
if {[llength $added_registers] != 1 || [lindex $added_registers 0] ne "u_scorer.table_dropout\$_DFF_P_" || [llength $dropped_registers]} {
    error "eco: the patch adds u_scorer.table_dropout only, but the new netlist adds {$added_registers} and drops {$dropped_registers}"
}

# FILL SITES
# New cells take the sites of fill cells, so that no placed cell moves. Runs of abutting fill cells
# are kept by row, and a cell goes into the run nearest its loads.
set fill_masters {}
foreach width {8 4 2 1} {
    dict set fill_masters $width [$db findMaster sg13g2_fill_$width]
}
set fill_rows [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend fill_rows $y [list $x [[$inst getMaster] getWidth] $inst]
    }
}
dict for {y cells} $fill_rows {
    dict set fill_rows $y [lsort -integer -index 0 $cells]
}
set fill_count 0
set removed_fill {}

proc fill_gap {x_from x_to y orient} {
    global fill_masters fill_count block site
    while {$x_from < $x_to} {
        foreach width {8 4 2 1} {
            if {$x_from + $width * $site <= $x_to} break
        }
        set inst [odb::dbInst_create $block [dict get $fill_masters $width] eco_fill_$fill_count]
        incr fill_count
        $inst setOrient $orient
        $inst setLocation $x_from $y
        $inst setPlacementStatus PLACED
        set x_from [expr {$x_from + $width * $site}]
    }
}

proc place_in_fill {inst x_target y_target} {
    global fill_rows site removed_fill
    set width [[$inst getMaster] getWidth]
    set best {}
    dict for {y cells} $fill_rows {
        if {abs($y - $y_target) > [ord::microns_to_dbu 200]} continue
        set start 0
        set count [llength $cells]
        while {$start < $count} {
            set end $start
            while {$end + 1 < $count && [lindex $cells $end+1 0] == [lindex $cells $end 0] + [lindex $cells $end 1]} {
                incr end
            }
            set run_from [lindex $cells $start 0]
            set run_to [expr {[lindex $cells $end 0] + [lindex $cells $end 1]}]
            if {$run_to - $run_from >= $width} {
                set x [expr {$x_target - $width / 2}]
                set x [expr {$run_from + round(double($x - $run_from) / $site) * $site}]
                set x [expr {max($run_from, min($x, $run_to - $width))}]
                set cost [expr {abs($x + $width / 2 - $x_target) + abs($y - $y_target)}]
                if {$best eq {} || $cost < [lindex $best 0]} {
                    set best [list $cost $x $y]
                }
            }
            set start [expr {$end + 1}]
        }
    }
    if {$best eq {}} {
        error "eco: no run of fill sites for [$inst getName] within 200 um"
    }
    lassign $best cost x y
    set kept {}
    foreach cell [dict get $fill_rows $y] {
        lassign $cell fill_x fill_width fill
        if {$fill_x + $fill_width <= $x || $fill_x >= $x + $width} {
            lappend kept $cell
            continue
        }
        set orient [$fill getOrient]
        lappend removed_fill [$fill getName]
        odb::dbInst_destroy $fill
        if {$fill_x < $x} {
            fill_gap $fill_x $x $y $orient
        }
        if {$fill_x + $fill_width > $x + $width} {
            fill_gap [expr {$x + $width}] [expr {$fill_x + $fill_width}] $y $orient
        }
    }
    dict set fill_rows $y $kept
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# START
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -start_incremental

# DROPOUT FLAG
# The flag register sits on clknet_leaf_111_clk, the one register leaf near the scorer with free
# fanout, whose arrival matches the scorer's stage registers. Its zero detect sits by the measured
# range registers, and two buffers carry it to the gates at the entry registers.
set measured {}
foreach bit {0 1 2 3 4 5 6 7 8 9} {
    lappend measured [find_inst "u_scorer.index_measured\\\[$bit\\\]\$_DFF_P_"]
}
set entries {}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    lappend entries [find_inst "u_scorer.add_entry\\\[$bit\\\]\$_DFF_P_"]
}
set clock_leaf [$block findNet clknet_leaf_111_clk]
if {$clock_leaf eq "NULL" || [loads $clock_leaf] > 7} {
    error "eco: clknet_leaf_111_clk is missing or has no free fanout"
}
set touched [list $clock_leaf]
set added {}

proc add_cell {master name} {
    global block db added
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco: cannot create $name ($master)"
    }
    lappend added $inst
    return $inst
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    return $net
}

set detect_low [add_cell sg13g2_nor4_1 eco_dropout_low]
set detect_middle [add_cell sg13g2_nor4_1 eco_dropout_middle]
set detect_high [add_cell sg13g2_nor2_1 eco_dropout_high]
set detect [add_cell sg13g2_and3_1 eco_dropout_detect]
foreach {cell pins bits} [list $detect_low {A B C D} {0 1 2 3} $detect_middle {A B C D} {4 5 6 7} $detect_high {A B} {8 9}] {
    foreach pin $pins bit $bits {
        set net [pin_net [lindex $measured $bit] Q]
        lappend touched $net
        [$cell findITerm $pin] connect $net
    }
}
foreach cell [list $detect_low $detect_middle $detect_high] pin {A B C} name {eco_dropout_low_zero eco_dropout_middle_zero eco_dropout_high_zero} {
    set net [new_net $name]
    [$cell findITerm Y] connect $net
    [$detect findITerm $pin] connect $net
}

set flag [add_cell sg13g2_sdfrbpq_1 "u_scorer.table_dropout\$_DFF_P_"]
set tie [add_cell sg13g2_tiehi eco_dropout_tie]
set next_net [new_net eco_dropout_next]
[$detect findITerm X] connect $next_net
[$flag findITerm D] connect $next_net
set flag_net [new_net u_scorer.table_dropout]
[$flag findITerm Q] connect $flag_net
[$flag findITerm CLK] connect $clock_leaf
set tie_net [new_net eco_dropout_reset]
[$tie findITerm L_HI] connect $tie_net
[$flag findITerm RESET_B] connect $tie_net

# SCAN
# The flag joins the chain between two registers of its own leaf that follow each other in a chain,
# and takes the nearest scan enable net that has a free fanout.
set stitch {}
foreach iterm [$clock_leaf getITerms] {
    if {[$iterm isOutputSignal]} continue
    set previous [$iterm getInst]
    if {$previous eq $flag} continue
    set q_net [[$previous findITerm Q] getNet]
    foreach load [$q_net getITerms] {
        set next [$load getInst]
        if {[[$load getMTerm] getName] eq "SCD" && [[[$next findITerm CLK] getNet] getName] eq "clknet_leaf_111_clk"} {
            set stitch [list $previous $next]
            break
        }
    }
    if {[llength $stitch]} break
}
if {![llength $stitch]} {
    error "eco: no two registers of clknet_leaf_111_clk follow each other in a scan chain"
}
lassign $stitch previous next
set previous_net [pin_net $previous Q]
lassign [centre [list $next]] x_next y_next
set enable_net {}
set nearest {}
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL" || [loads [$enable getNet]] > 7} continue
    lassign [centre [list $inst]] x y
    set distance [expr {abs($x - $x_next) + abs($y - $y_next)}]
    if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
        set enable_net [$enable getNet]
    }
}
if {$enable_net eq {}} {
    error "eco: no scan enable net has free fanout"
}
[$next findITerm SCD] disconnect
[$next findITerm SCD] connect $flag_net
[$flag findITerm SCD] connect $previous_net
[$flag findITerm SCE] connect $enable_net
lappend touched $previous_net $enable_net
puts "eco: the flag is stitched between [$previous getName] and [$next getName], with the scan enable [$enable_net getName]"

# ENTRY GATES
# Each entry register's data passes a gate that forces it to 0 while the flag is set. The gates go in
# two groups of eight, south and north, each behind a buffer, within the fanout limit of 8.
set ordered [lsort -command {apply {{a b} {expr {[lindex [[$a getBBox] yMin]] - [lindex [[$b getBBox] yMin]]}}}} $entries]
set groups [list [lrange $ordered 0 7] [lrange $ordered 8 15]]
set buffers {}
foreach group $groups side {south north} {
    set buffer [add_cell sg13g2_buf_2 eco_dropout_$side]
    [$buffer findITerm A] connect $flag_net
    set buffer_net [new_net eco_dropout_${side}_flag]
    [$buffer findITerm X] connect $buffer_net
    lappend buffers $buffer
    foreach entry $group {
        regexp {\[([0-9]+)\\?\]} [string map {\\ {}} [$entry getName]] -> bit
        set gate [add_cell sg13g2_nor2b_1 eco_dropout_gate_$bit]
        set data_net [pin_net $entry D]
        lappend touched $data_net
        [$entry findITerm D] disconnect
        [$gate findITerm B_N] connect $data_net
        [$gate findITerm A] connect $buffer_net
        set gated_net [new_net eco_dropout_entry_$bit]
        [$gate findITerm Y] connect $gated_net
        [$entry findITerm D] connect $gated_net
        dict set gate_of $gate $entry
    }
}

# PLACEMENT
set placements {}
foreach cell [list $detect_low $detect_middle $detect_high] bits {{0 1 2 3} {4 5 6 7} {8 9}} {
    lassign [centre [lmap bit $bits {lindex $measured $bit}]] x y
    lappend placements [$cell getName] [place_in_fill $cell $x $y]
}
lassign [centre [list $detect_low $detect_middle $detect_high]] x y
lappend placements [$detect getName] [place_in_fill $detect $x $y]
set leaf_sinks {}
foreach iterm [$clock_leaf getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] ne $flag} {
        lappend leaf_sinks [$iterm getInst]
    }
}
lassign [centre $leaf_sinks] x y
lappend placements [$flag getName] [place_in_fill $flag $x $y]
lassign [centre [list $flag]] x y
lappend placements [$tie getName] [place_in_fill $tie $x $y]
dict for {gate entry} $gate_of {
    lassign [centre [list $entry]] x y
    lappend placements [$gate getName] [place_in_fill $gate $x $y]
}
foreach buffer $buffers group $groups {
    lassign [centre $group] x y
    lappend placements [$buffer getName] [place_in_fill $buffer $x $y]
}
global_connect
check_placement -verbose

# ROUTE
# Only the nets whose pins changed lose their wires. The router then routes them and the new nets,
# and leaves the rest as they are unless a repair needs their tracks.
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count $::env(THREADS)
check_antennas -report_file $reports/antenna.rpt
wiring_check

# PATCH REPORT
set report [open $reports/eco.rpt w]
puts $report "cells added [llength $added], fill cells replaced [llength $removed_fill], fill cells added $fill_count"
foreach {name location} $placements {
    puts $report [format "  %-36s at %9.2f %9.2f" $name {*}$location]
}
puts $report "nets whose pins changed [llength $touched]"
foreach net $touched {
    puts $report "  [$net getName]"
}
close $report

# TIMING
extract_routed_wires
stage_reports $reports
set patch_pins [get_pins -of_objects [get_cells [concat [lmap inst $added {$inst getName}] [lmap inst $entries {$inst getName}]]]]
report_checks -path_delay max -scenes {func_slow shift_slow} -through $patch_pins -group_path_count 5 -digits 3 > $reports/patch_setup.rpt
report_checks -path_delay min -scenes {func_fast shift_fast func_slow} -through $patch_pins -group_path_count 5 -digits 3 > $reports/patch_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

write_db $reports/eco.odb
write_def $reports/eco.def
