# Arrival of the rising clock edge at a pin in one scene, midway between early and late.
proc clock_arrival {pin scene {clock clk}} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] in $scene"
    }
    expr {($early + $late) / 2}
}

# CLOCK LATENCY BY SINK GROUP
# Registers, the banks' clock pins, the clock gates, the capture flops of the banks' read data and the
# registers at the ports, each at slow and fast in functional mode. The spread counts every register
# and bank clock pin, and a bank's lead is its pin's arrival before the mean of its capture flops.
proc clock_reports {prefix} {
    set banks [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
    set bank_pins [get_pins -of_objects $banks -filter "name == A_CLK"]
    set gate_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*lgcp*" *] -filter "name == CLK"]
    set register_pins {}
    foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
        if {![get_property [$pin instance] is_macro]} {
            lappend register_pins $pin
        }
    }
    set capture {}
    set between {}
    foreach bank $banks {
        set flops {}
        set others 0
        foreach pin [get_pins -of_objects $bank -filter "name =~ A_DOUT*"] {
            foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                set clock_pin [get_pins -of_objects [$load instance] -filter "name == CLK"]
                if {[llength $clock_pin]} {
                    lappend flops $clock_pin
                } else {
                    incr others
                }
            }
        }
        dict set capture [get_full_name $bank] $flops
        dict set between [get_full_name $bank] $others
    }
    set data_inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk rst_n scan_en test_mode}} {
            lappend data_inputs $port
        }
    }
    set port_registers {}
    foreach inst [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
            [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
        if {[get_full_name $inst] eq "" || [get_property $inst is_macro]} continue
        if {[string match *lgcp* [get_property $inst ref_name]]} continue
        lappend port_registers {*}[get_pins -of_objects $inst -filter "name == CLK"]
    }
    set port_registers [lsort -unique $port_registers]

    set report [open $prefix.rpt w]
    foreach scene {func_slow func_fast} {
        set arrivals [dict create]
        foreach pin [concat $register_pins $bank_pins $gate_pins] {
            dict set arrivals [get_full_name $pin] [clock_arrival $pin $scene]
        }
        puts $report "$scene: clock arrival from the clk pin, ns"
        puts $report [format "  %-26s %6s %8s %8s %8s %8s" group sinks least mean most spread]
        foreach {group pins} [list registers $register_pins "bank clock pins" $bank_pins "clock gates" $gate_pins \
                "port registers" $port_registers "registers and banks" [concat $register_pins $bank_pins]] {
            set times [lmap pin $pins { dict get $arrivals [get_full_name $pin] }]
            if {![llength $times]} continue
            set least [tcl::mathfunc::min {*}$times]
            set most [tcl::mathfunc::max {*}$times]
            puts $report [format "  %-26s %6d %8.3f %8.3f %8.3f %8.3f" $group [llength $times] $least \
                [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $most [expr {$most - $least}]]
        }
        foreach bank $banks {
            set name [get_full_name $bank]
            set flops [dict get $capture $name]
            set mean [expr {[tcl::mathop::+ {*}[lmap pin $flops { dict get $arrivals [get_full_name $pin] }]] / [llength $flops]}]
            set own [dict get $arrivals $name/A_CLK]
            with_output_to_variable text [list report_slews -scenes $scene -digits 4 [get_pins $name/A_CLK]]
            set slew [tcl::mathfunc::max {*}[regexp -all -inline {[0-9]+\.[0-9]+} $text]]
            puts $report [format "  %-44s pin %6.3f  capture flops %6.3f  lead %6.3f  clock transition %6.3f  other loads %d" \
                $name $own $mean [expr {$mean - $own}] $slew [dict get $between $name]]
        }
    }
    close $report
}

# HOLD BUFFER SHARE
# The cells of hold repair (named hold*), by area, against every standard cell but fill.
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
    set bank_outputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "direction == output"]
    report_checks -path_delay max -scenes func_slow -through $bank_outputs -group_path_count 4 -digits 3 > $folder/read_stage.rpt
    report_cell_usage > $folder/cells.rpt
}

# REPEATER CHAINS
# The longest runs of buffers and inverters from one driver, since repair can string dozens of them
# on a side path. Each chain is named by the cell that drives it.
proc repeater_chains {path} {
    set block [ord::get_db_block]
    set depth [dict create]
    set repeaters {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master] && ![string match clkbuf* [$inst getName]]} {
            lappend repeaters $inst
        }
    }
    set is_repeater [dict create]
    foreach inst $repeaters {
        dict set is_repeater [$inst getName] 1
    }
    proc chain_depth {inst is_repeater depth_var} {
        upvar $depth_var depth
        set name [$inst getName]
        if {[dict exists $depth $name]} {
            return [dict get $depth $name]
        }
        set most 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set next [$load getInst]
                if {[dict exists $is_repeater [$next getName]]} {
                    set most [expr {max($most, [chain_depth $next $is_repeater depth])}]
                }
            }
        }
        dict set depth $name [expr {$most + 1}]
        return [expr {$most + 1}]
    }
    set chains {}
    foreach inst $repeaters {
        set input [lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
        set net [$input getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "" && [dict exists $is_repeater [$driver getName]]} continue
        set from [expr {$driver eq "" ? "port [$net getName]" : [$driver getName]}]
        lappend chains [list [chain_depth $inst $is_repeater depth] $from [$net getName]]
    }
    set report [open $path w]
    puts $report [format "repeaters %d, hold cells %d" [llength $repeaters] [llength [lsearch -all [lmap inst $repeaters { $inst getName }] hold*]]]
    foreach chain [lrange [lsort -integer -decreasing -index 0 $chains] 0 9] {
        puts $report [format "%3d repeaters deep after %s (net %s)" {*}$chain]
    }
    close $report
}
