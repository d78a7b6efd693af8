# Arrival of the rising clock edge at a pin in one scene, midway between early and late.
proc clock_arrival {pin scene {clock clk}} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin] in $scene"
    }
    expr {($early + $late) / 2}
}

proc pin_slew {pin scene} {
    with_output_to_variable text [list report_slews -scenes $scene -digits 4 $pin]
    tcl::mathfunc::max {*}[regexp -all -inline {[0-9]+\.[0-9]+} $text]
}

# PARTITION INSERTION DELAY
# The partition's timing view gives the delay from its clock pin to its registers as min and max
# clock tree paths, tabled by the transition at the pin. Each table is read from the view of the
# scene's corner and taken at the pin's transition.
proc partition_view {scene} {
    set libs [expr {[string match *_slow $scene] ? $::env(MACRO_SLOW_LIBS) : $::env(MACRO_FAST_LIBS)}]
    set view [lsearch -inline -glob $libs *raycast_partition_*.lib]
    if {$view eq ""} {
        error "no timing view of raycast_partition for $scene"
    }
    return $view
}

proc clock_tree_paths {view} {
    set in [open $view]
    set text [read $in]
    close $in
    set start [string first {pin("clk")} $text]
    if {$start < 0} {
        error "$view has no clk pin"
    }
    set tables {}
    foreach kind {min max} {
        set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*\\x7b\\s*values\\(\"(\[^\"\]+)\"\\)"
        if {![regexp $pattern [string range $text $start end] -> template values]} {
            error "$view states no ${kind}_clock_tree_path on clk"
        }
        set pattern "lu_table_template\\($template\\)\\s*\\x7b\[^\\x7d\]*index_1\\(\"(\[^\"\]+)\"\\)"
        if {![regexp $pattern $text -> index]} {
            error "$view has no template $template"
        }
        dict set tables $kind [list [split $index ,] [split $values ,]]
    }
    return $tables
}

proc table_at {table slew} {
    lassign $table index values
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc group_line {report group times} {
    if {![llength $times]} {
        puts $report [format "  %-30s %6d" $group 0]
        return
    }
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    puts $report [format "  %-30s %6d %8.3f %8.3f %8.3f %8.3f" $group [llength $times] $least \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $most [expr {$most - $least}]]
}

# CLOCK LATENCY BY SINK GROUP
# From the clk pin to the top's registers, clock gates and memory clock pins, and through each
# partition clock pin to the partition's registers and banks, whose least and most are the pin's
# arrival plus the view's min and max clock tree path. The spread over all sinks of both levels is
# the figure that the clock targets bound. ring_clk is reported on its own.
proc clock_reports {prefix} {
    set memories [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
    set memory_pins [get_pins -of_objects $memories -filter "name =~ *_CLK && name !~ *BIST*"]
    set partitions [get_cells -filter "ref_name == raycast_partition" *]
    set partition_pins [get_pins -of_objects $partitions -filter "name == clk"]
    set gate_pins {}
    set ring_gate_pins {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*lgcp*" *] -filter "name == CLK"] {
        with_output_to_variable text [list report_arrival -scene func_slow $pin]
        if {[string match "*(ring_clk ^)*" $text]} {
            lappend ring_gate_pins $pin
        } else {
            lappend gate_pins $pin
        }
    }
    set register_pins {}
    foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
        if {![get_property [$pin instance] is_macro]} {
            lappend register_pins $pin
        }
    }
    set ring_pins [all_registers -clock ring_clk -clock_pins -edge_triggered]

    set capture {}
    foreach pin $memory_pins {
        set memory [$pin instance]
        set port [string index [get_name $pin] 0]
        set flops {}
        foreach out [get_pins -of_objects $memory -filter "name =~ ${port}_DOUT*"] {
            foreach load [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
                set clock_pin [get_pins -quiet -of_objects [$load instance] -filter "name == CLK"]
                if {$clock_pin ne ""} {
                    lappend flops $clock_pin
                }
            }
        }
        dict set capture [get_full_name $pin] [lsort -unique $flops]
    }

    set data_inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk ring_clk rst_n ring_rst_n scan_en test_mode}} {
            lappend data_inputs $port
        }
    }
    set port_registers {}
    foreach inst [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
            [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
        if {[get_full_name $inst] eq "" || [get_property $inst is_macro]} continue
        if {[string match *lgcp* [get_property $inst ref_name]]} continue
        set clock_pin [get_pins -quiet -of_objects $inst -filter "name == CLK"]
        if {$clock_pin ne "" && [lsearch -exact $register_pins $clock_pin] >= 0} {
            lappend port_registers $clock_pin
        }
    }
    set port_registers [lsort -unique $port_registers]

    set report [open $prefix.rpt w]
    foreach scene {func_slow func_fast} {
        set tables [clock_tree_paths [partition_view $scene]]
        set arrivals [dict create]
        foreach pin [concat $register_pins $memory_pins $gate_pins $partition_pins] {
            dict set arrivals [get_full_name $pin] [clock_arrival $pin $scene]
        }
        set partition_sinks {}
        set partition_lines {}
        foreach pin $partition_pins {
            set at [dict get $arrivals [get_full_name $pin]]
            set slew [pin_slew $pin $scene]
            set least [expr {$at + [table_at [dict get $tables min] $slew]}]
            set most [expr {$at + [table_at [dict get $tables max] $slew]}]
            lappend partition_sinks $least $most
            lappend partition_lines [format "  %-34s pin %6.3f  transition %6.3f  registers %6.3f to %6.3f" \
                [get_full_name $pin] $at $slew $least $most]
        }
        puts $report "$scene: clock arrival from the clk pin, ns"
        puts $report [format "  %-30s %6s %8s %8s %8s %8s" group sinks least mean most spread]
        group_line $report "top registers" [arrival_times $arrivals $register_pins]
        group_line $report "top port registers" [arrival_times $arrivals $port_registers]
        group_line $report "top clock gates" [arrival_times $arrivals $gate_pins]
        group_line $report "memory clock pins" [arrival_times $arrivals $memory_pins]
        group_line $report "partition clock pins" [arrival_times $arrivals $partition_pins]
        group_line $report "partition registers (view)" $partition_sinks
        group_line $report "all sinks of both levels" [concat [arrival_times $arrivals $register_pins] \
            [arrival_times $arrivals $memory_pins] $partition_sinks]
        puts $report [join $partition_lines "\n"]
        foreach pin $memory_pins {
            set name [get_full_name $pin]
            set flops [dict get $capture $name]
            set own [dict get $arrivals $name]
            set slew [pin_slew $pin $scene]
            if {[llength $flops]} {
                set mean [expr {[tcl::mathop::+ {*}[arrival_times $arrivals $flops]] / [llength $flops]}]
                puts $report [format "  %-46s pin %6.3f  capture flops %6.3f  lead %6.3f  transition %6.3f" \
                    $name $own $mean [expr {$mean - $own}] $slew]
            } else {
                puts $report [format "  %-46s pin %6.3f  transition %6.3f" $name $own $slew]
            }
        }
        set ring_times [lmap pin $ring_pins { clock_arrival $pin $scene ring_clk }]
        group_line $report "ring_clk registers" $ring_times
        group_line $report "ring_clk clock gates" [lmap pin $ring_gate_pins { clock_arrival $pin $scene ring_clk }]
    }
    close $report
}

proc arrival_times {arrivals pins} {
    lmap pin $pins { dict get $arrivals [get_full_name $pin] }
}

# HOLD BUFFER SHARE
# The cells of hold repair (named hold*), by area, against the top's own standard cells but fill.
proc hold_share {path} {
    set block [ord::get_db_block]
    set added 0.0
    set count 0
    set total 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match *fill* [$master getName]]} continue
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set total [expr {$total + $area}]
        if {[string match hold* [$inst getName]]} {
            set added [expr {$added + $area}]
            incr count
        }
    }
    set report [open $path w]
    puts $report [format "hold cells %d, %.0f um2 of %.0f um2 of standard cells, %.2f %%" $count $added $total [expr {100.0 * $added / $total}]]
    close $report
}

# TIMING AND AREA SUMMARY
proc stage_reports {folder} {
    set summary [open $folder/summary.rpt w]
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        foreach side {max min} {
            with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -format slack_only -digits 3]
            foreach {line group slack} [regexp -all -inline -line {^(\S+)\s+(-?[0-9.]+)$} $text] {
                puts $summary [format "%-11s %-4s %-13s worst slack %7.3f" $scene $side $group $slack]
            }
        }
    }
    foreach side {max min} {
        with_output_to_variable text [list report_tns -$side -digits 3]
        puts $summary "$side [string trim $text]"
    }
    with_output_to_variable text report_design_area
    puts $summary [string trim $text]
    close $summary
    report_checks -path_delay max -scenes func_slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $folder/setup.rpt
    report_checks -path_delay min -scenes {func_fast shift_fast func_slow} -group_path_count 10 -fields {slew cap fanout} -digits 3 > $folder/hold.rpt
    set memory_outputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "direction == output"]
    report_checks -path_delay max -scenes func_slow -through $memory_outputs -group_path_count 4 -digits 3 > $folder/read_stage.rpt
    # Hold at the partition boundary, both ways.
    set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == raycast_partition" *]]
    set into [get_pins $partition_pins -filter "direction == input && name != clk"]
    set out_of [get_pins $partition_pins -filter "direction == output"]
    report_checks -path_delay min -scenes {func_fast func_slow} -through $into -group_path_count 5 -digits 3 > $folder/boundary_hold.rpt
    report_checks -path_delay min -scenes {func_fast func_slow} -through $out_of -group_path_count 5 -digits 3 >> $folder/boundary_hold.rpt
    report_cell_usage > $folder/cells.rpt
}

# WEST CHANNEL
# Nets whose route guides cross the middle of the channel between the western partitions, on each
# horizontal layer, against the layer's tracks there.
proc channel_report {guide_file path} {
    set block [ord::get_db_block]
    set south_partition [[$block findInst u_partition_sw] getBBox]
    set north_partition [[$block findInst u_partition_nw] getBBox]
    set south [$south_partition yMax]
    set north [$north_partition yMin]
    set middle [expr {([$south_partition xMin] + [$south_partition xMax]) / 2}]
    set crossing {}
    set guides [open $guide_file]
    while {[gets $guides line] >= 0} {
        if {$line eq "(" || $line eq ")"} continue
        if {[llength $line] == 1} {
            set net $line
            continue
        }
        lassign $line x0 y0 x1 y1 layer
        if {$x0 <= $middle && $x1 >= $middle && $y1 > $south && $y0 < $north} {
            dict set crossing $layer $net 1
        }
    }
    close $guides
    set report [open $path w]
    foreach layer {Metal3 Metal5 TopMetal1} {
        set nets [expr {[dict exists $crossing $layer] ? [dict size [dict get $crossing $layer]] : 0}]
        set tracks 0
        foreach y [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY] {
            if {$y > $south && $y < $north} {
                incr tracks
            }
        }
        puts $report [format "%-9s %4d nets cross x = %.2f um on %4d tracks" $layer $nets [ord::dbu_to_microns $middle] $tracks]
    }
    close $report
}
