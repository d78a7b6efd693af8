source [file dirname [info script]]/flat_setup.tcl
source [file dirname [info script]]/partition_ports.tcl
file delete $report_dir/partition_budgets.rpt

set instances {u_partition_nw u_partition_ne u_partition_sw u_partition_se}
set results {}

proc verdict {name passed detail} {
    lappend ::results [list $name $passed $detail]
}

# PARTITION CONSTRAINTS
# The partition's SDC runs in an interpreter of its own, in which every SDC command only keeps its
# arguments, so the budgets are those of the file that the partition is built with. A delay given
# against at_mean_arrival counts from the mean clock arrival at the port registers.
proc read_constraints {file mode} {
    set reader [interp create]
    $reader eval {
        set ::calls {}
        proc unknown {args} { lappend ::calls $args; return "" }
        proc get_ports {patterns} { return $patterns }
        proc get_clocks {patterns} { return $patterns }
        proc at_mean_arrival {clock} { list -clock $clock -reference_pin MEAN }
        proc source {file} {}
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    $reader eval [list set MODE $mode]
    $reader eval $text
    set calls [$reader eval { set ::calls }]
    interp delete $reader
    lmap call $calls { sdc_call $call }
}

# {command options flags positional} of one SDC command.
proc sdc_call {words} {
    set options {}
    set flags {}
    set positional {}
    set rest [lassign $words command]
    while {[llength $rest]} {
        set rest [lassign $rest word]
        if {$word in {-clock -reference_pin -from -to -through -name -period -waveform -lib_cell -pin}} {
            set rest [lassign $rest value]
            dict set options $word $value
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            lappend flags $word
        } else {
            lappend positional $word
        }
    }
    list $command $options $flags $positional
}

proc matches {patterns name} {
    foreach pattern $patterns {
        if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
            return 1
        }
    }
    return 0
}

# The last delay that the SDC sets on a port for one side: {value from_mean}, or empty.
proc port_budget {calls name direction side} {
    set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
    set found {}
    foreach call $calls {
        lassign $call call_command options flags positional
        if {$call_command ne $command || ![matches [lindex $positional end] $name]} continue
        if {("-max" in $flags || "-min" in $flags) && "-$side" ni $flags} continue
        set found [list [lindex $positional 0] [expr {[dict exists $options -reference_pin] && [dict get $options -reference_pin] eq "MEAN"}]]
    }
    return $found
}

proc sdc_value {calls command flag} {
    foreach call $calls {
        lassign $call call_command options flags positional
        if {$call_command ne $command} continue
        if {$flag eq "" || $flag in $flags} {
            return [lindex $positional 0]
        }
        if {[dict exists $options $flag]} {
            return [dict get $options $flag]
        }
    }
    error "the partition constraints set no $command $flag"
}

# Bound of set_max_delay from a port, and whether its hold is a false path.
proc port_bound {calls name} {
    set bound ""
    set hold_false 0
    foreach call $calls {
        lassign $call command options flags positional
        if {![dict exists $options -from] || ![matches [dict get $options -from] $name]} continue
        if {$command eq "set_max_delay"} {
            set bound [lindex $positional 0]
        } elseif {$command eq "set_false_path" && "-hold" in $flags} {
            set hold_false 1
        }
    }
    list $bound $hold_false
}

set budget_file $::env(BUDGET_SDC)
need_file $budget_file "partition constraints"
foreach mode $modes {
    set calls($mode) [read_constraints $budget_file $mode]
    set period($mode) [sdc_value $calls($mode) create_clock -period]
    set setup_uncertainty($mode) [sdc_value $calls($mode) set_clock_uncertainty -setup]
    set hold_uncertainty($mode) [sdc_value $calls($mode) set_clock_uncertainty -hold]
}

# MEASUREMENT
# Worst slack of a scene through some pins, or "none".
proc worst_slack {scene side pins} {
    with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -through $pins -format slack_only -digits 4]
    set worst none
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match Group* $line] || [string match ---* $line] || [string match "No paths*" $line]} continue
        if {![regexp {^\S.*\s(-?[0-9.]+)$} $line -> slack]} {
            error "unparsed slack line '$line'"
        }
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Early and late times of clk's data at some pins, {earliest latest} over both edges. Required times
# give {latest hold requirement, earliest setup requirement}.
proc data_times {command pins scene} {
    set early {}
    set late {}
    foreach pin $pins {
        with_output_to_variable text [list $command -scene $scene -digits 4 $pin]
        foreach {-> first second} [regexp -all -inline {[rf] (-?[0-9.]+|---):(-?[0-9.]+|---)} $text] {
            if {$first ne "---"} {
                lappend early $first
            }
            if {$second ne "---"} {
                lappend late $second
            }
        }
    }
    if {![llength $early] || ![llength $late]} {
        error "no $command of clk in $scene at [lmap pin $pins { get_full_name $pin }]"
    }
    if {$command eq "report_arrival"} {
        list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
    } else {
        list [tcl::mathfunc::max {*}$early] [tcl::mathfunc::min {*}$late]
    }
}

# Whether ENTRY {used budget margin port} is worse than CURRENT: the smaller margin, else the later use
# (max) or the earlier one (min).
proc worse {entry current side} {
    if {$current eq ""} {
        return 1
    }
    set margin [lindex $entry 2]
    set current_margin [lindex $current 2]
    if {$margin ne "none" && $current_margin ne "none"} {
        return [expr {$margin < $current_margin}]
    }
    if {$margin ne "none" || $current_margin ne "none"} {
        return [expr {$margin ne "none"}]
    }
    if {$side eq "max"} {
        return [expr {[lindex $entry 0] > [lindex $current 0]}]
    }
    expr {[lindex $entry 0] < [lindex $current 0]}
}

proc figure_text {entry} {
    lassign $entry used budget margin port
    if {$budget eq "none"} {
        return [format "%.3f, no budget (%s)" $used $port]
    }
    format "%.3f against %.3f (%s)" $used $budget $port
}

# A port whose net at the top reaches no cell and no port, such as a result bit that the top drops.
proc open_at_top {partition name} {
    set net [get_nets -of_objects [get_pins $partition/$name]]
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical]} {
            return 0
        }
    }
    expr {![llength [get_ports -quiet -of_objects $net]]}
}

proc constant_value {pins mode} {
    set_mode $mode
    set value [sta::pin_sim_logic_value [lindex $pins 0]]
    expr {$value in {0 1} ? $value : ""}
}

# MEAN CLOCK ARRIVAL AT THE PORT REGISTERS
set scenes {func_slow func_fast shift_slow shift_fast}
foreach partition $instances {
    set registers($partition) [port_registers $partition]
    foreach scene $scenes {
        set arrival($partition,$scene) [mean [lmap pin $registers($partition) { clock_arrival $pin $scene clk }]]
    }
}

# BUDGET USE BY GROUP
# The top side is the delay that the partition's SDC would have to set for it, counted from the mean
# arrival. Uncertainty is taken off at an output only, where the partition's own check applies it too.
set rows {}
foreach partition $instances {
    foreach group [dict keys $port_groups] {
        set hierarchy [concat {*}[lmap pattern [dict get $port_groups $group] { get_pins $partition/$pattern }]]
        foreach mode $modes {
            set slow ${mode}_slow
            set fast ${mode}_fast
            set setup [worst_slack $slow max $hierarchy]
            set hold [worst_slack $fast min $hierarchy]
            set worst_max {}
            set worst_min {}
            set constants {}
            set opens {}
            set inside {}
            set bounds {}
            foreach port [group_ports $partition $group] {
                lassign $port name direction
                if {[open_at_top $partition $name]} {
                    lappend opens $name
                    continue
                }
                set pins [edge_pins $partition $name $direction]
                set value [constant_value $pins $mode]
                if {$value ne ""} {
                    lappend constants "$name=$value"
                    continue
                }
                if {$direction eq "input"} {
                    set used_max [expr {[lindex [data_times report_arrival $pins $slow] 1] - $arrival($partition,$slow)}]
                    set used_min [expr {[lindex [data_times report_arrival $pins $fast] 0] - $arrival($partition,$fast)}]
                } else {
                    set used_max [expr {$arrival($partition,$slow) + $period($mode) - $setup_uncertainty($mode) \
                        - [lindex [data_times report_required $pins $slow] 1]}]
                    set used_min [expr {$arrival($partition,$fast) + $hold_uncertainty($mode) \
                        - [lindex [data_times report_required $pins $fast] 0]}]
                }
                lassign [port_budget $calls($mode) $name $direction max] budget_max mean_max
                lassign [port_budget $calls($mode) $name $direction min] budget_min mean_min
                if {$budget_max eq "" || $budget_min eq ""} {
                    error "the partition constraints give $name no $direction delay in $mode"
                }

                # A port whose delays do not count from the mean arrival has no share of the period. It
                # is held to its bound inside the partition instead.
                if {!$mean_max || !$mean_min} {
                    lassign [port_bound $calls($mode) $name] bound hold_false
                    if {$bound eq "" || $direction ne "input"} {
                        error "$name is neither budgeted against the mean arrival nor bounded"
                    }
                    set_mode $mode
                    set ends [get_fanout -from $pins -endpoints_only -flat]
                    set delay [expr {[lindex [data_times report_arrival $ends $slow] 1] - [lindex [data_times report_arrival $pins $slow] 1]}]
                    lappend inside $delay
                    lappend bounds $bound
                    set budget_max none
                    set budget_min [expr {$hold_false ? "none" : $budget_min}]
                }
                set margin_max [expr {$budget_max eq "none" ? "none" : $budget_max - $used_max}]
                set margin_min [expr {$budget_min eq "none" ? "none" : $used_min - $budget_min}]
                set entry_max [list $used_max $budget_max $margin_max $name]
                set entry_min [list $used_min $budget_min $margin_min $name]
                if {[worse $entry_max $worst_max max]} {
                    set worst_max $entry_max
                }
                if {[worse $entry_min $worst_min min]} {
                    set worst_min $entry_min
                }
            }
            set_mode func

            # VERDICT
            # Only a group held constant by case analysis may have nothing to time.
            set name "$partition $group $mode"
            if {$worst_max eq ""} {
                if {[llength $opens] || $setup ne "none" || $hold ne "none"} {
                    error "$name: no port to measure, and held at '[join $constants {, }]', open at '[join $opens {, }]'"
                }
                lappend rows [list $partition $group $mode constant $constants $opens]
                verdict $name 1 "held at [join $constants {, }]"
                continue
            }
            if {$setup eq "none" || $hold eq "none"} {
                error "$name: no [expr {$setup eq "none" ? "setup" : "hold"}] path through the ports"
            }
            set failures {}
            if {$setup < 0} {
                lappend failures "setup slack"
            }
            if {$hold < 0} {
                lappend failures "hold slack"
            }
            if {[lindex $worst_max 2] ne "none" && [lindex $worst_max 2] < 0} {
                lappend failures "max budget"
            }
            if {[lindex $worst_min 2] ne "none" && [lindex $worst_min 2] < 0} {
                lappend failures "min budget"
            }
            foreach delay $inside bound $bounds {
                if {$delay > $bound} {
                    lappend failures "bound inside"
                }
            }
            set inside_worst [expr {[llength $inside] ? [tcl::mathfunc::max {*}$inside] : "none"}]
            set bound_worst [expr {[llength $bounds] ? [tcl::mathfunc::min {*}$bounds] : "none"}]
            lappend rows [list $partition $group $mode timed $setup $hold $worst_max $worst_min $inside_worst $bound_worst $constants $opens]
            set detail [format "setup %.3f, hold %.3f, max %s, min %s" $setup $hold \
                [figure_text $worst_max] [figure_text $worst_min]]
            if {[llength $inside]} {
                append detail [format ", inside %.3f of %s" $inside_worst $bound_worst]
            }
            verdict $name [expr {![llength $failures]}] "$detail[expr {[llength $failures] ? " ([join $failures {, }])" : ""}]"
        }
    }
}

# REPORT
set report [open $report_dir/partition_budgets.rpt w]
puts $report "Budgets of [join $instances {, }] in the flat timing of raycast_top, against $budget_file."
puts $report ""
puts $report "Mean clock arrival at the port registers, ns"
puts $report [format "%-15s %9s %10s %10s %10s %10s" instance registers {*}$scenes]
foreach partition $instances {
    set line [format "%-15s %9d" $partition [llength $registers($partition)]]
    foreach scene $scenes {
        append line [format " %10.3f" $arrival($partition,$scene)]
    }
    puts $report $line
}
puts $report ""
puts $report "Slack through the ports (setup at slow, hold at fast) and the top side's use of the budgets, ns"
puts $report [format "%-15s %-10s %-6s %8s %8s  %-44s %-44s" instance group mode setup hold max min]
foreach row $rows {
    lassign $row partition group mode kind
    if {$kind eq "constant"} {
        puts $report [format "%-15s %-10s %-6s held at %s" $partition $group $mode [join [lindex $row 4] {, }]]
        continue
    }
    lassign $row partition group mode kind setup hold worst_max worst_min inside bound
    set line [format "%-15s %-10s %-6s %8.3f %8.3f  %-44s %-44s" $partition $group $mode $setup $hold \
        [figure_text $worst_max] [figure_text $worst_min]]
    if {$inside ne "none"} {
        append line [format " inside %.3f of %s" $inside $bound]
    }
    puts $report $line
}
foreach row $rows {
    lassign $row partition group mode kind
    lassign [lrange $row end-1 end] constants opens
    if {[llength $constants] || [llength $opens]} {
        puts $report "untimed ports of $partition $group $mode: held [join $constants {, }]; open at the top [join $opens {, }]"
    }
}
puts $report ""
set failed 0
foreach result $results {
    lassign $result name passed detail
    puts $report "check $name [expr {$passed ? "pass" : "fail"}] $detail"
    incr failed [expr {!$passed}]
}
puts $report "partition budgets: [expr {[llength $results] - $failed}] passed, $failed failed"
close $report

# RUN RECORD
if {![info exists ::env(BUDGET_RECORD)] || $::env(BUDGET_RECORD) eq ""} {
    exit [expr {$failed ? 1 : 0}]
}
proc cell {value {digits 3}} {
    if {$value eq "none"} {
        return "none"
    }
    format "%.${digits}f" $value
}
proc table_row {record values} {
    set marker "* -"
    foreach value $values {
        puts $record "   $marker $value"
        set marker "  -"
    }
}
set record [open $::env(BUDGET_RECORD) w]
puts $record "Partition budgets"
puts $record "================="
puts $record ""
puts $record "This file is generated by \`\`make partition-budgets\`\` (\`\`scripts/partition_budgets.tcl\`\`). It times the top"
puts $record "flat, with the four partition instances linked as their routed netlist, and holds each port group of"
puts $record "each instance to the budgets of \`\`$budget_file\`\`. It read the routed layouts $::env(LAYOUT_SOURCES),"
puts $record "with these netlists and parasitics:"
puts $record ""
foreach name {TOP_NETLIST TOP_SPEF_SLOW TOP_SPEF_FAST PARTITION_NETLIST PARTITION_SPEF_SLOW PARTITION_SPEF_FAST} {
    puts $record "- [string tolower [string map {_SPEF_ " parasitics " _NETLIST " netlist"} $name]]: \`\`$::env($name)\`\`"
}
puts $record ""
puts $record "Budgets count from the mean clock arrival at the instance's port registers, the flops that its"
puts $record "dispatch, result, map-write and scan ports reach, or that feed them, through gates alone. The top side"
puts $record "is given as the delay that the partition's constraints would have to set for it. For an input it is the"
puts $record "latest (slow) or earliest (fast) arrival at the first cells inside, after the mean arrival. For an"
puts $record "output it is the mean arrival plus the period less the setup uncertainty less the earliest required time"
puts $record "at the last cell inside (max, slow), or the mean arrival plus the hold uncertainty less the latest hold"
puts $record "requirement there (min, fast). The wire across the edge therefore counts to the top. The margin is the"
puts $record "budget less the top side for max, and the top side less the budget for min. Slack is flat slack through"
puts $record "the group's ports, setup at slow and hold at fast, with recovery and removal for \`\`rst_n\`\`."
puts $record ""
puts $record "Mean clock arrival at the port registers (ns):"
puts $record ""
puts $record ".. list-table::"
puts $record "   :header-rows: 1"
puts $record ""
table_row $record {instance registers slow fast}
foreach partition $instances {
    table_row $record [list $partition [llength $registers($partition)] [cell $arrival($partition,func_slow)] [cell $arrival($partition,func_fast)]]
}
puts $record ""
foreach mode $modes {
    set title "Mode $mode, period [cell $period($mode) 2] ns"
    puts $record $title
    puts $record [string repeat - [string length $title]]
    puts $record ""
    puts $record "All figures are in ns. The max side is the worst port of the group, and so is the min side."
    puts $record ""
    puts $record ".. list-table::"
    puts $record "   :header-rows: 1"
    puts $record ""
    table_row $record {instance group "setup slack" "hold slack" "max budget" "max top side" "max margin" "min budget" "min top side" "min margin"}
    foreach row $rows {
        if {[lindex $row 2] ne $mode} continue
        lassign $row partition group row_mode kind
        if {$kind eq "constant"} {
            table_row $record [list $partition $group "held at [join [lindex $row 4] {, }]" "" "" "" "" "" "" ""]
            continue
        }
        lassign $row partition group row_mode kind setup hold worst_max worst_min
        lassign $worst_max used_max budget_max margin_max
        lassign $worst_min used_min budget_min margin_min
        table_row $record [list $partition $group [cell $setup] [cell $hold] [cell $budget_max] [cell $used_max] \
            [cell $margin_max] [cell $budget_min] [cell $used_min] [cell $margin_min]]
    }
    puts $record ""
}
set untimed {}
foreach row $rows {
    lassign $row partition group mode kind
    lassign [lrange $row end-1 end] constants opens
    if {$kind eq "constant"} {
        set constants [lindex $row 4]
        set opens [lindex $row 5]
    }
    if {[llength $constants] || [llength $opens]} {
        dict lappend untimed [list $group $mode $constants $opens] $partition
    }
}
puts $record "Ports that no path crosses are left out of the figures above:"
puts $record ""
dict for {key partitions} $untimed {
    lassign $key group mode constants opens
    set parts {}
    if {[llength $constants]} {
        lappend parts "held at [join [lmap item $constants { string map {= " = "} "\`\`$item\`\`" }] {, }] by the netlist or case analysis"
    }
    if {[llength $opens]} {
        lappend parts "[join [lmap item $opens { string cat "\`\`" $item "\`\`" }] {, }] left open at the top"
    }
    puts $record "- $group in $mode, [join $partitions {, }]: [join $parts {, and }]"
}
puts $record ""
puts $record "The reset has no share of the period. The partition's constraints take \`\`rst_n\`\` as asynchronous, bound its"
puts $record "delay inside to a set_max_delay and check no removal, so its max and min budgets read none. Its pin-to-register"
puts $record "delay inside, at slow, against that bound:"
puts $record ""
foreach row $rows {
    lassign $row partition group mode kind setup hold worst_max worst_min inside bound
    if {$kind eq "timed" && $inside ne "none"} {
        puts $record [format "- %s, %s: %.3f ns of %s ns" $partition $mode $inside $bound]
    }
}
puts $record ""
puts $record "Verdicts of the same run: [expr {[llength $results] - $failed}] passed, $failed failed."
foreach result $results {
    lassign $result name passed detail
    if {!$passed} {
        puts $record "- failed: $name, $detail"
    }
}
close $record
exit [expr {$failed ? 1 : 0}]
