source [file dirname [info script]]/flat_setup.tcl
source [file dirname [info script]]/partition_ports.tcl

# LIMITS
# They can be scaled (LIMIT_SCALE) to see the check fail.
set scale [expr {[info exists ::env(LIMIT_SCALE)] ? $::env(LIMIT_SCALE) : 1.0}]
set insertion_limit [expr {5.1 * $scale}]
set skew_limit [expr {0.8 * $scale}]

# SINKS
# Registers and SRAM clock pins. Clock gates are part of the tree, not sinks.
set ring_names {}
if {$level eq "raycast_top"} {
    set ring_names [lmap pin [all_registers -clock ring_clk -clock_pins -edge_triggered] { get_full_name $pin }]
}
set flops {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set master [get_property [$pin instance] ref_name]
    if {[string match *lgcp* $master] || [string match RM_IHPSG13_* $master]} continue
    dict set flops [get_full_name $pin] $pin
}
set srams {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name =~ *_CLK"] {
    if {[string match *BIST* [get_name $pin]]} continue
    dict set srams [get_full_name $pin] $pin
}

# SINK GROUPS
# Each sink joins the first group that claims it.
set groups {}
set group_clock {}
set order {}
proc claim {group clock pins} {
    lappend ::order $group
    dict set ::group_clock $group $clock
    dict set ::groups $group {}
    foreach pin $pins {
        set name [get_full_name $pin]
        foreach sinks {flops srams} {
            if {[dict exists [set ::$sinks] $name]} {
                dict lappend ::groups $group $pin
                dict unset ::$sinks $name
            }
        }
    }
    if {![llength [dict get $::groups $group]]} {
        error "no sinks in the group '$group'"
    }
}
proc remaining {sinks pattern} {
    set pins {}
    dict for {name pin} [set ::$sinks] {
        if {[string match $pattern $name]} {
            lappend pins $pin
        }
    }
    return $pins
}

if {$level eq "raycast_partition"} {
    claim "bank SRAMs" clk [remaining srams *]
    claim "port registers" clk [port_registers ""]
    claim "other flops" clk [remaining flops *]
} else {
    foreach partition {u_partition_nw u_partition_ne u_partition_sw u_partition_se} {
        claim "$partition bank SRAMs" clk [remaining srams $partition/*]
        claim "$partition port registers" clk [port_registers $partition]
        claim "$partition other flops" clk [remaining flops $partition/*]
    }
    foreach name [lsort [dict keys $srams]] {
        claim $name clk [dict get $srams $name]
    }

    # Stream port registers are the flops that the load and weight ports reach through gates alone.
    set_mode func
    set stream_ends [get_fanout -from [get_ports {load_valid load_type[*] load_data[*] weight_ready}] -endpoints_only -flat]
    lappend stream_ends {*}[get_fanin -to [get_ports {load_ready weight_valid weight_data[*]}] -startpoints_only -flat]
    set stream_cells [lsort -unique [lmap pin $stream_ends { get_full_name [$pin instance] }]]
    claim "stream port registers" clk [lmap name $stream_cells {
        expr {[dict exists $flops $name/CLK] ? [dict get $flops $name/CLK] : [continue]}
    }]

    claim "ring node core half" clk [lmap pin [remaining flops u_ring_node.*] {
        expr {[get_full_name $pin] in $ring_names ? [continue] : $pin}
    }]
    claim "ring_clk flops" ring_clk [lmap name $ring_names { dict get $flops $name }]
    claim "top other flops" clk [remaining flops *]
}
foreach sinks {flops srams} {
    if {[dict size [set $sinks]]} {
        error "sinks in no group: [lrange [dict keys [set $sinks]] 0 4]"
    }
}

# LATENCY BY GROUP
set rows {}
set results {}
set matched {}
foreach scene {func_slow func_fast} {
    set core {}
    foreach group $order {
        set clock [dict get $group_clock $group]
        set times [lmap pin [dict get $groups $group] { clock_arrival $pin $scene $clock }]
        set least [tcl::mathfunc::min {*}$times]
        set most [tcl::mathfunc::max {*}$times]
        set average [mean $times]
        lappend rows [list $scene $group $clock [llength $times] $least $average $most]
        if {$group in {"stream port registers" "ring_clk flops"}} {
            lappend matched [list $scene $clock $group $average]
        }
        if {$clock eq "clk"} {
            lappend core {*}$times
        } else {
            lappend results [list "$scene $group skew" [expr {$most - $least <= $skew_limit}] [format "%.3f ns" [expr {$most - $least}]]]
        }
        lappend results [list "$scene $group insertion" [expr {$most <= $insertion_limit}] [format "%.3f ns" $most]]
    }
    set skew [expr {[tcl::mathfunc::max {*}$core] - [tcl::mathfunc::min {*}$core]}]
    lappend results [list "$scene clk skew" [expr {$skew <= $skew_limit}] [format "%.3f ns over %d sinks" $skew [llength $core]]]
}

# REPORT
set report [open $report_dir/clock_latency.rpt w]
puts $report [format "%-10s %-48s %-9s %6s %8s %8s %8s %8s" scene group clock sinks least mean most spread]
foreach row $rows {
    lassign $row scene group clock count least average most
    puts $report [format "%-10s %-48s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $scene $group $clock $count $least $average $most [expr {$most - $least}]]
}
foreach entry $matched {
    lassign $entry scene clock group average
    puts $report [format "matched arrival %s %s %.3f ns, mean of the %s" $scene $clock $average $group]
}
set failed 0
foreach result $results {
    lassign $result name passed detail
    puts $report "check $name [expr {$passed ? "pass" : "fail"}] $detail"
    incr failed [expr {!$passed}]
}
puts $report [format "limits: insertion %.2f ns, skew %.2f ns" $insertion_limit $skew_limit]
puts $report "clock latency: [expr {[llength $results] - $failed}] passed, $failed failed"
close $report

# RUN RECORD
# Written only from the whole engine.
if {![info exists ::env(LATENCY_RECORD)] || $::env(LATENCY_RECORD) eq ""} {
    exit [expr {$failed ? 1 : 0}]
}
proc figures {scene group} {
    foreach row $::rows {
        lassign $row row_scene row_group clock count least average most
        if {$row_scene eq $scene && $row_group eq $group} {
            return [list $clock $count $least $average $most [expr {$most - $least}]]
        }
    }
    error "no figures for $group in $scene"
}
set record [open $::env(LATENCY_RECORD) w]
puts $record "Clock latency by sink group"
puts $record "==========================="
puts $record ""
puts $record "This file is generated by \`\`make clock-latency\`\` (\`\`scripts/clock_latency.tcl\`\`). It gives the insertion delay"
puts $record "of the rising edge from the clock port to every flop and SRAM clock pin of both levels, timed flat in the"
puts $record "functional mode with extracted parasitics, midway between the early and late arrival. The limits are an"
puts $record [format "insertion delay of %.1f ns and a skew of %.1f ns over all \`\`clk\`\` sinks. The \`\`ring_clk\`\` flops count from" $insertion_limit $skew_limit]
puts $record "their own port and are held to the same limits on their own."
puts $record ""
puts $record "It read the routed layouts $::env(LAYOUT_SOURCES), with these netlists and parasitics:"
puts $record ""
foreach name {TOP_NETLIST TOP_SPEF_SLOW TOP_SPEF_FAST PARTITION_NETLIST PARTITION_SPEF_SLOW PARTITION_SPEF_FAST} {
    puts $record "- [string tolower [string map {_SPEF_ " parasitics " _NETLIST " netlist"} $name]]: \`\`$::env($name)\`\`"
}
puts $record ""
puts $record "Port registers are the flops that a port reaches, or that feed a port, through gates alone in the"
puts $record "functional mode. A partition's port registers are those of its dispatch, result, map-write and scan"
puts $record "ports, and the stream port registers at the top are those of the load and weight streams. The ring"
puts $record "node's core half is its \`\`clk\`\` flops, synchronizers included. Each sink belongs to one group only."
puts $record ""
puts $record "All figures are in ns."
puts $record ""
puts $record ".. list-table::"
puts $record "   :header-rows: 1"
puts $record ""
set titles {group clock sinks}
foreach corner {slow fast} {
    foreach figure {least mean most spread} {
        lappend titles "$corner $figure"
    }
}
foreach title $titles {
    puts $record "   [expr {$title eq "group" ? "* -" : "  -"}] $title"
}
foreach group $order {
    lassign [figures func_slow $group] clock count
    puts $record "   * - [expr {[string match */* $group] && ![string match u_partition_* $group] ? "\`\`$group\`\`" : $group}]"
    puts $record "     - \`\`$clock\`\`"
    puts $record "     - $count"
    foreach scene {func_slow func_fast} {
        foreach value [lrange [figures $scene $group] 2 end] {
            puts $record [format "     - %.3f" $value]
        }
    }
}
puts $record ""
puts $record "The external port budgets count from the mean clock arrival at the port registers, which stands for"
puts $record "the SoC's matched tree. The SoC's tree is matched to these arrivals:"
puts $record ""
puts $record ".. list-table::"
puts $record "   :header-rows: 1"
puts $record ""
puts $record "   * - clock"
puts $record "     - registers"
puts $record "     - slow (ns)"
puts $record "     - fast (ns)"
foreach group {"stream port registers" "ring_clk flops"} {
    lassign [figures func_slow $group] clock count least slow
    lassign [figures func_fast $group] clock count least fast
    puts $record "   * - \`\`$clock\`\`"
    puts $record "     - $group ($count)"
    puts $record [format "     - %.3f" $slow]
    puts $record [format "     - %.3f" $fast]
}
puts $record ""
puts $record "Against the limits, with the largest insertion delay of any group:"
puts $record ""
foreach scene {func_slow func_fast} {
    set corner [string map {func_ {}} $scene]
    foreach result $results {
        lassign $result name passed detail
        if {[string match "$scene clk skew" $name] || [string match "$scene ring_clk*" $name]} {
            puts $record "- $corner, [string range $name [string length $scene]+1 end]: $detail, [expr {$passed ? "pass" : "fail"}]"
        }
    }
    set worst {}
    foreach row $rows {
        lassign $row row_scene group clock count least average most
        if {$row_scene eq $scene && $clock eq "clk" && ($worst eq "" || $most > [lindex $worst 1])} {
            set worst [list $group $most]
        }
    }
    puts $record [format "- %s, clk insertion: %.3f ns at most (%s), %s" $corner [lindex $worst 1] [lindex $worst 0] \
        [expr {[lindex $worst 1] <= $insertion_limit ? "pass" : "fail"}]]
}
puts $record ""
puts $record "The report of the same run gives a verdict for each group: [expr {[llength $results] - $failed}] passed, $failed failed."
close $record
exit [expr {$failed ? 1 : 0}]
