source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/reports.tcl
set ::clock_tree_built 1
read_modes
set reports $::env(STAGE_DIR)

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

proc tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign [centre $a] xa ya
    lassign [centre $b] xb yb
    expr {abs($xa - $xb) + abs($ya - $yb)}
}

# Every cell of the start keeps its master, place and orientation, so that only metal and vias change.
proc placement_of {block} {
    set places {}
    foreach inst [$block getInsts] {
        lappend places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    lsort -index 0 $places
}
set start_places [placement_of $block]

# REGISTERS AGAINST THE NEW NETLIST
# The patch adds exactly u_registers.dropout_seen and drops none; spare flops are not registers yet.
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
    set name [$inst getName]
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && ![string match spare_* $name]} {
        lappend old_registers [string map {\\ {}} $name]
    }
}
set added_registers [lmap name $new_registers {expr {$name ni $old_registers ? $name : [continue]}}]
set dropped_registers [lmap name $old_registers {expr {$name ni $new_registers ? $name : [continue]}}]
puts "eco: [llength $new_registers] registers in the new netlist, [llength $old_registers] in the start database"
if {[llength $added_registers] != 1 || ![string match "u_registers.dropout_seen\$*" [lindex $added_registers 0]] \
    || [llength $dropped_registers]} {
    error "eco: the patch adds u_registers.dropout_seen only, but the new netlist adds {$added_registers} and drops {$dropped_registers}"
}

# NETS OF THE CHANGE
set table_valid [pin_net [find_inst "u_scorer.table_valid\$_DFF_PP0_"] Q]
set table_dropout [pin_net [find_inst "u_scorer.table_dropout\$_DFF_P_"] Q]
set scan_start_flop [find_inst "u_registers.scan_start\$_DFF_PP0_"]
set scan_start [pin_net $scan_start_flop Q]
set status_select [$block findNet $::env(STATUS_SELECT)]
if {$status_select eq "NULL"} {
    error "eco: no net $::env(STATUS_SELECT) for the STATUS select"
}

# Bit 7 of the read data is a21oi(A1, A2, B1) with B1 the request's write: A2 takes the new term.
set response [find_inst "u_ring_node.response_data\\\[7\\\]\$_DFF_P_"]
set read_gate [[driver [pin_net $response D]] getInst]
if {[[$read_gate getMaster] getName] ne "sg13g2_a21oi_1"} {
    error "eco: bit 7 of the read data comes from [[$read_gate getMaster] getName], not sg13g2_a21oi_1"
}
set read_term [pin_net $read_gate A2]

# SPARE GROUP
# The group whose gates lie nearest the cells that the patch joins, with its flop and the gates
# that the change needs still free.
set joined [list $scan_start_flop $read_gate [find_inst "u_scorer.table_valid\$_DFF_PP0_"] \
    [find_inst "u_scorer.table_dropout\$_DFF_P_"] [[driver $status_select] getInst]]
set needed {flop aoi0 nor20 nand20 nand21 inv0}
set best {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_flop$} [$inst getName] -> group]} continue
    set free 1
    foreach kind $needed {
        set candidate [$block findInst spare_${group}_$kind]
        if {$candidate eq "NULL"} {
            set free 0
            break
        }
        foreach iterm [$candidate getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
                set free 0
            }
        }
    }
    if {!$free} continue
    set cost 0
    foreach cell $joined {
        incr cost [distance [find_inst spare_${group}_nand20] $cell]
    }
    if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $group]
    }
}
if {$best eq {}} {
    error "eco: no spare group has a free flop, AOI21, NOR2, two NAND2 and an inverter"
}
set group [lindex $best 1]
foreach kind $needed {
    set spare($kind) [find_inst spare_${group}_$kind]
}
set flop $spare(flop)
puts "eco: spare group $group, [format %.1f [ord::dbu_to_microns [lindex $best 0]]] um in all from the joined cells"

# RECONNECTION
global_route -start_incremental
set touched {}
set created {}

proc new_net {name} {
    global block created
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    lappend created $net
    return $net
}

# A used spare is logic from here on, so it loses its dont_touch, and so do the tie nets it leaves.
proc reconnect {inst pin net} {
    global touched
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        lappend touched $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend touched $net
}

# FANOUT ROOM
# A net that the patch taps must stay within the fanout limit of 8. Where it already drives 8 pins,
# the group's buffer takes the new pin and the net's load nearest the group, so that the net keeps 8.
set buffer_used 0
proc fanout_room {net} {
    global block group buffer_used
    if {[loads $net] < 8} {
        return $net
    }
    if {$buffer_used} {
        error "eco: two nets that the patch taps drive 8 pins, and the group has one buffer"
    }
    set buffer_used 1
    set buffer [find_inst spare_${group}_buf0]
    set nearest {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cost [distance [$iterm getInst] $buffer]
        if {$nearest eq {} || $cost < [lindex $nearest 0]} {
            set nearest [list $cost $iterm]
        }
    }
    set moved [lindex $nearest 1]
    set branch [new_net [$net getName]_eco_branch]
    reconnect $buffer A $net
    reconnect $buffer X $branch
    reconnect [$moved getInst] [[$moved getMTerm] getName] $branch
    puts "eco: [$net getName] drives 8 pins, so [$buffer getName] takes [[$moved getInst] getName] and the new pin"
    return $branch
}
set table_valid [fanout_room $table_valid]
set table_dropout [fanout_room $table_dropout]
set scan_start [fanout_room $scan_start]
set status_select [fanout_room $status_select]

# Next state: cleared by a scan start, set by a scored dropout, held otherwise.
set flag [new_net eco_dropout_seen]
set hold_or_set [new_net eco_dropout_seen_keep_n]
set next [new_net eco_dropout_seen_next]
reconnect $spare(aoi0) A1 $table_valid
reconnect $spare(aoi0) A2 $table_dropout
reconnect $spare(aoi0) B1 $flag
reconnect $spare(aoi0) Y $hold_or_set
reconnect $spare(nor20) A $hold_or_set
reconnect $spare(nor20) B $scan_start
reconnect $spare(nor20) Y $next
reconnect $flop D $next
reconnect $flop Q $flag

# Read path: A2 becomes A2 & ~(select & flag).
set select_flag_n [new_net eco_status_select_seen_n]
set term_n [new_net eco_read_term_n]
set term [new_net eco_read_term]
reconnect $spare(nand20) A $status_select
reconnect $spare(nand20) B $flag
reconnect $spare(nand20) Y $select_flag_n
reconnect $spare(nand21) A $read_term
reconnect $spare(nand21) B $select_flag_n
reconnect $spare(nand21) Y $term_n
reconnect $spare(inv0) A $term_n
reconnect $spare(inv0) Y $term
reconnect $read_gate A2 $term

# Core reset: the reset net of the nearest control register that has a free fanout.
set reset {}
foreach inst [$block getInsts] {
    if {![string match "u_registers.*" [$inst getName]]} continue
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[tie_net $net] || [loads $net] > 7} continue
    set cost [distance $inst $flop]
    if {$reset eq {} || $cost < [lindex $reset 0]} {
        set reset [list $cost $net]
    }
}
if {$reset eq {}} {
    error "eco: no core reset net of the control registers has a free fanout"
}
set reset [lindex $reset 1]
reconnect $flop RESET_B $reset

# SCAN
# The flag joins a chain between two registers that follow each other in it, nearest the flag and on
# its own clock leaf where the chain allows, and takes a scan enable net with a free fanout.
set clock_leaf [pin_net $flop CLK]
set stitch {}
foreach inst [$block getInsts] {
    set data [$inst findITerm SCD]
    if {$data eq "NULL" || $inst eq $flop || [$data getNet] eq "NULL"} continue
    set driver [driver [$data getNet]]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} continue
    set previous [$driver getInst]
    if {[string match spare_* [$previous getName]] || [string match spare_* [$inst getName]]} continue
    set cost [expr {[distance $previous $flop] + [distance $inst $flop]}]
    foreach neighbour [list $previous $inst] {
        if {[[$neighbour findITerm CLK] getNet] ne $clock_leaf} {
            incr cost [ord::microns_to_dbu 1000]
        }
    }
    if {$stitch eq {} || $cost < [lindex $stitch 0]} {
        set stitch [list $cost $previous $inst]
    }
}
if {$stitch eq {}} {
    error "eco: no two chain registers follow each other"
}
lassign $stitch cost previous following
set enable [pin_net $following SCE]
if {[tie_net $enable] || [loads $enable] > 7} {
    set enable {}
    foreach inst [$block getInsts] {
        set iterm [$inst findITerm SCE]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [string match spare_* [$inst getName]]} continue
        set net [$iterm getNet]
        if {[tie_net $net] || [loads $net] > 7} continue
        set cost [distance $inst $flop]
        if {$enable eq {} || $cost < [lindex $enable 0]} {
            set enable [list $cost $net]
        }
    }
    if {$enable eq {}} {
        error "eco: no scan enable net has a free fanout"
    }
    set enable [lindex $enable 1]
}
reconnect $flop SCD [pin_net $previous Q]
reconnect $following SCD $flag
reconnect $flop SCE $enable
puts "eco: the flag is stitched between [$previous getName] and [$following getName] ([$clock_leaf getName]),\
    with the scan enable [$enable getName] and the reset [$reset getName]"

# Nothing may have moved or changed master.
if {[placement_of $block] ne $start_places} {
    error "eco: a cell of the start was added, removed, moved or changed"
}

# ROUTE
# Only the nets whose pins changed lose their wires; the router routes them and the new nets.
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
if {[placement_of $block] ne $start_places} {
    error "eco: routing added, removed or moved a cell"
}

# PATCH REPORT
set report [open $reports/eco.rpt w]
puts $report "spare group $group, cells added 0, nets whose pins changed [llength $touched]"
foreach kind $needed {
    lassign [centre $spare($kind)] x y
    puts $report [format "  %-22s %-22s at %9.2f %9.2f" [$spare($kind) getName] [[$spare($kind) getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
if {$buffer_used} {
    lassign [centre [find_inst spare_${group}_buf0]] x y
    puts $report [format "  %-22s %-22s at %9.2f %9.2f" spare_${group}_buf0 sg13g2_buf_2 [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts $report "chain: [$previous getName] -> [$flop getName] -> [$following getName]"
puts $report "clock [$clock_leaf getName], reset [$reset getName], scan enable [$enable getName], select [$status_select getName]"
foreach net $touched {
    puts $report "  [$net getName]"
}
close $report

# TIMING
source [file dirname [info script]]/../cut_resistance.tcl
kit_cut_resistances
extract_routed_wires
stage_reports $reports
set patch_names [lmap inst [list $response $following $read_gate] {$inst getName}]
foreach kind $needed {
    lappend patch_names [$spare($kind) getName]
}
if {$buffer_used} {
    lappend patch_names spare_${group}_buf0
}
set patch_pins [get_pins -of_objects [get_cells $patch_names]]
report_checks -path_delay max -scenes {func_slow shift_slow} -through $patch_pins -group_path_count 8 -digits 3 > $reports/patch_setup.rpt
report_checks -path_delay min -scenes {func_fast shift_fast func_slow} -through $patch_pins -group_path_count 8 -digits 3 > $reports/patch_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

write_db $reports/eco.odb
write_def $reports/eco.def
