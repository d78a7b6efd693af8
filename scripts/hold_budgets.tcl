source [file dirname [info script]]/flat_setup.tcl
source [file dirname [info script]]/partition_ports.tcl
file delete $report_dir/hold_budgets.rpt

set instances {u_partition_nw u_partition_ne u_partition_sw u_partition_se}
set scenes {func_fast func_slow shift_fast shift_slow}

# MARGINS
# Sign-off derates every delay by 5 % early and late. The top side below already carries the early
# derate of the outside. What the partition's own check cannot see is the late derate of the clock to
# the port register and the credit that it takes from its reference register, at most 5 % of the mean
# arrival together, so that much is kept back besides the margin.
set derate 0.05
set margin $::env(HOLD_MARGIN)
if {![string is double -strict $margin] || $margin < 0.1} {
    error "a margin of '$margin' ns is under the 0.1 ns that the budgets keep"
}
set step 0.05

need_file $::env(BUDGET_SDC) "partition constraints"
set handle [open $::env(BUDGET_SDC)]
set sdc_text [read $handle]
close $handle
if {![regexp -line {^\s*set_clock_uncertainty\s+-hold\s+([0-9.]+)} $sdc_text -> hold_uncertainty]} {
    error "no hold uncertainty in $::env(BUDGET_SDC)"
}

# MEASUREMENT
# Earliest data arrival (hold) at the pins of a port.
proc earliest_arrival {port pins scene} {
    set times {}
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
        foreach {-> rise fall} [regexp -all -inline {\(clk [v^]\) r (\S+):\S+ f (\S+):\S+} $text] {
            lappend times {*}[lsearch -all -inline -not [list $rise $fall] ---]
        }
    }
    if {![llength $times]} {
        error "no outside arrival at $port in $scene"
    }
    tcl::mathfunc::min {*}$times
}

# Latest hold requirement at the driver of a port.
proc latest_requirement {port pins scene} {
    set times {}
    foreach pin $pins {
        with_output_to_variable text [list report_required -scene $scene -digits 4 $pin]
        foreach {-> rise fall} [regexp -all -inline {\(clk [v^]\) r (\S+):\S+ f (\S+):\S+} $text] {
            lappend times {*}[lsearch -all -inline -not [list $rise $fall] ---]
        }
    }
    if {![llength $times]} {
        error "no outside requirement at $port in $scene"
    }
    tcl::mathfunc::max {*}$times
}

# The worst hold path through some pins: {start end launch_clock capture_clock}, the clock network
# delays as the path counts them (early at launch, late at capture).
proc hold_path {pins scene} {
    with_output_to_variable text [list report_checks -path_delay min -scenes $scene -through $pins -digits 4]
    if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]} {
        error "no hold path through [join [lmap pin $pins { get_full_name $pin }] {, }] in $scene"
    }
    set clocks [regexp -all -inline {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $text]
    if {[llength $clocks] != 4} {
        error "unparsed clock delays in the hold path through [get_full_name [lindex $pins 0]] in $scene"
    }
    list $start $end [lindex $clocks 1] [lindex $clocks 3]
}

# An output whose net at the top reaches no cell and no port, such as a result bit that the top drops.
# An input found open counts as missing, since its budget would have no figure.
proc open_at_top {partition name} {
    set net [get_nets -of_objects [get_pins $partition/$name]]
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical]} {
            return 0
        }
    }
    expr {![llength [get_ports -quiet -of_objects $net]]}
}

# Worst hold slack through some pins.
proc worst_hold_slack {pins scene} {
    with_output_to_variable text [list report_checks -path_delay min -scenes $scene -through $pins -format slack_only -digits 4]
    set worst ""
    foreach {-> slack} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no hold slack through [join [lmap pin $pins { get_full_name $pin }] {, }] in $scene"
    }
    return $worst
}

proc budget_floor {value} {
    expr {floor($value / $::step + 1e-6) * $::step}
}

# MEAN CLOCK ARRIVAL AT THE PORT REGISTERS
foreach partition $instances {
    set registers [port_registers $partition]
    foreach scene $scenes {
        set mean_arrival($partition,$scene) [mean [lmap pin $registers { clock_arrival $pin $scene clk }]]
    }
}

# TOP SIDE BY PORT
# An input's top side is its earliest arrival at the first cells inside, after the mean arrival. An
# output's is the mean arrival plus the hold uncertainty less the latest hold requirement at its driver,
# the delay that the partition's constraints would have to set for the same requirement. A port that is
# constant in a mode, or an output that the top leaves open, has no figure and is listed.
set figures {}
set slacks {}
set untimed {}
foreach partition $instances {
    foreach group $data_groups {
        foreach port [group_ports $partition $group] {
            lassign $port name direction
            if {$direction eq "output" && [open_at_top $partition $name]} {
                dict set untimed "$partition/$name" "open at the top"
                continue
            }
            set pins [edge_pins $partition $name $direction]
            foreach scene $scenes {
                set_mode [lindex [split $scene _] 0]
                set value [sta::pin_sim_logic_value [lindex $pins 0]]
                if {$value in {0 1}} {
                    dict set untimed "$partition/$name $scene" "held at $value"
                    continue
                }
                set mean $mean_arrival($partition,$scene)
                if {$direction eq "input"} {
                    set used [expr {[earliest_arrival $partition/$name $pins $scene] - $mean}]
                } else {
                    set used [expr {$mean + $hold_uncertainty - [latest_requirement $partition/$name $pins $scene]}]
                }
                set ocv [expr {$derate * $mean}]
                set derived [expr {$used - $ocv - $margin}]
                lappend figures [list $partition $group $direction $scene $name $used $ocv $derived]
                lappend slacks [list $scene $partition $group $direction $name [worst_hold_slack $pins $scene]]
            }
        }
    }
}
set_mode func

# DERIVED BUDGETS
# The least figure of each group and direction over the four instances and every scene sets its budget,
# rounded down to 0.05 ns. The partition's port budget is the least of the groups.
set settings {}
foreach figure $figures {
    lassign $figure partition group direction scene name used ocv derived
    set key [list $group $direction]
    if {![dict exists $settings $key] || $derived < [lindex [dict get $settings $key] end]} {
        dict set settings $key $figure
    }
}
foreach group $data_groups {
    foreach direction {input output} {
        if {![dict exists $settings [list $group $direction]]} {
            error "no $direction of the group $group was timed"
        }
    }
}

# SETTING PATHS
# The worst hold path through the port that sets each budget, with the clock arrival of the register
# outside: early at its launch for an input, late at its capture for an output.
set paths {}
dict for {key figure} $settings {
    lassign $figure partition group direction scene name used ocv derived
    set_mode [lindex [split $scene _] 0]
    lassign [hold_path [edge_pins $partition $name $direction] $scene] start end launch capture
    set outside [expr {$direction eq "input" ? $launch : $capture}]
    dict set paths $key [list $start $end $outside]
}
set_mode func

# HOLD CELLS BY ENDPOINT
# Every cell that hold repair inserted (named hold*) is traced forward to the endpoints that it delays
# and back through its fanin. It serves an SRAM pin when one of its endpoints is one, a partition port
# when its cone passes the first or last cell of a partition port, and a port of the top when its cone
# reaches one. The partition's cells are traced in u_partition_nw, since the four instances are one netlist.
set edge_groups {}
foreach partition $instances {
    foreach group $data_groups {
        foreach port [group_ports $partition $group] {
            lassign $port name direction
            foreach pin [edge_pins $partition $name $direction] {
                dict set edge_groups [get_full_name $pin] $group
            }
        }
    }
}

proc trace_hold_cell {cell} {
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {![llength $inputs] || ![llength $outputs]} {
        error "the hold cell [get_full_name $cell] has no input or no output"
    }
    set ends {}
    foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
        if {![$pin is_top_level_port] && [get_property [$pin instance] ref_name] eq "sg13g2_antennanp"} continue
        lappend ends $pin
    }
    if {![llength $ends]} {
        error "the hold cell [get_full_name $cell] reaches no endpoint"
    }
    set srams 0
    set top_ports 0
    set pin_names {}
    foreach pin $ends {
        if {[$pin is_top_level_port]} {
            incr top_ports
            continue
        }
        if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
            incr srams
        }
        dict incr pin_names [get_property $pin lib_pin_name]
    }
    set groups {}
    foreach pin [concat [get_fanin -to $inputs -flat] [get_fanout -from $outputs -flat]] {
        set name [get_full_name $pin]
        if {[dict exists $::edge_groups $name]} {
            dict set groups [dict get $::edge_groups $name] 1
        }
        if {[$pin is_top_level_port] && $name ni {clk}} {
            incr top_ports
        }
    }
    set kinds {}
    if {$srams} {
        lappend kinds "SRAM pins"
    }
    if {[dict size $groups]} {
        lappend kinds "partition ports"
    }
    if {$top_ports} {
        lappend kinds "top ports"
    }
    if {![llength $kinds]} {
        lappend kinds others
    }
    list [lindex $kinds 0] [lrange $kinds 1 end] [dict keys $groups] [llength $ends] [lsort [dict keys $pin_names]] [get_full_name [lindex $ends 0]]
}

set_mode func
set hold_levels [list raycast_partition [get_cells u_partition_nw/hold*] raycast_top [get_cells hold*]]
set hold_rows {}
set hold_counts {}
foreach {level cells} $hold_levels {
    if {![llength $cells]} {
        error "no hold cells in $level"
    }
    foreach cell $cells {
        lassign [trace_hold_cell $cell] kind also groups count pin_names first
        set master [get_property $cell ref_name]
        lappend hold_rows [list $level [get_full_name $cell] $master $kind $also $groups $count $pin_names $first]
        dict incr hold_counts [list $level $kind]
        foreach group $groups {
            dict incr hold_counts [list $level "port group $group"]
        }
        if {[llength $also]} {
            dict incr hold_counts [list $level "also [join $also {, }]"]
        }
    }
}
set hold_file [open $report_dir/hold_cells.txt w]
foreach row $hold_rows {
    lassign $row level cell master kind also groups count pin_names first
    puts $hold_file [format "%-18s %-28s %-20s %-16s %-22s %-22s %5d %-10s %s" $level $cell $master [string map {" " _} $kind] \
        [expr {[llength $also] ? [join [lmap item $also { string map {" " _} $item }] ,] : "-"}] \
        [expr {[llength $groups] ? [join $groups ,] : "-"}] $count [join $pin_names ,] $first]
}
close $hold_file

# REPORT
set report [open $report_dir/hold_budgets.rpt w]
puts $report "Minimum port budgets of raycast_partition, from flat timing of raycast_top with [join $instances {, }]"
puts $report [format "OCV %.0f %% of the mean arrival, margin %.2f ns, hold uncertainty %.2f ns, rounded down to %.2f ns" \
    [expr {100 * $derate}] $margin $hold_uncertainty $step]
foreach name {TOP_NETLIST TOP_SPEF_SLOW TOP_SPEF_FAST PARTITION_NETLIST PARTITION_SPEF_SLOW PARTITION_SPEF_FAST} {
    puts $report "[string tolower [string map {_SPEF_ " parasitics " _NETLIST " netlist"} $name]]: $::env($name)"
}
puts $report ""
puts $report "Mean clock arrival at the port registers, ns"
puts $report [format "%-15s %10s %10s %10s %10s" instance {*}$scenes]
foreach partition $instances {
    puts $report [format "%-15s %10.3f %10.3f %10.3f %10.3f" $partition {*}[lmap scene $scenes { set mean_arrival($partition,$scene) }]]
}
puts $report ""
puts $report "Top side, OCV and derived budget of the worst port, by instance, group, direction and scene, ns"
puts $report [format "%-15s %-10s %-7s %-11s %-22s %8s %7s %8s" instance group side scene port "top side" OCV derived]
foreach partition $instances {
    foreach group $data_groups {
        foreach direction {input output} {
            foreach scene $scenes {
                set worst {}
                foreach figure $figures {
                    lassign $figure figure_partition figure_group figure_direction figure_scene
                    if {$figure_partition ne $partition || $figure_group ne $group || $figure_direction ne $direction || $figure_scene ne $scene} continue
                    if {$worst eq "" || [lindex $figure end] < [lindex $worst end]} {
                        set worst $figure
                    }
                }
                if {$worst eq ""} continue
                lassign $worst - - - - name used ocv derived
                puts $report [format "%-15s %-10s %-7s %-11s %-22s %8.3f %7.3f %8.3f" $partition $group $direction $scene $name $used $ocv $derived]
            }
        }
    }
}
puts $report ""
puts $report "Setting paths and budgets, ns. The outside clock is the register's arrival flat, early at launch and late at capture."
set least {input {} output {}}
foreach group $data_groups {
    foreach direction {input output} {
        set key [list $group $direction]
        lassign [dict get $settings $key] partition - - scene name used ocv derived
        lassign [dict get $paths $key] start end outside
        set mean $mean_arrival($partition,$scene)
        set budget [budget_floor $derived]
        puts $report [format "setting %-10s %-6s %s %s %s: from %s to %s, outside clock %.3f, mean %.3f, offset %+.3f, top side %.3f, OCV %.3f, margin %.3f, derived %.3f" \
            $group $direction $partition $scene $name $start $end $outside $mean [expr {$outside - $mean}] $used $ocv $margin $derived]
        puts $report [format "budget %-10s %-6s %.2f" $group $direction $budget]
        if {[dict get $least $direction] eq "" || $budget < [dict get $least $direction]} {
            dict set least $direction $budget
        }
    }
}
foreach direction {input output} {
    puts $report [format "budget partition %-6s %.2f" $direction [dict get $least $direction]]
}
puts $report ""
dict for {item reason} $untimed {
    puts $report "untimed $item: $reason"
}
puts $report ""
puts $report "Hold cells by what they serve, each cell once, by the first of SRAM pins, partition ports, top ports and others"
foreach {level cells} $hold_levels {
    set kinds [list "SRAM pins" "partition ports" {*}[lmap group $data_groups { string cat "port group " $group }] "top ports" others]
    foreach key [dict keys $hold_counts] {
        if {[lindex $key 0] eq $level && [lindex $key 1] ni $kinds} {
            lappend kinds [lindex $key 1]
        }
    }
    foreach kind $kinds {
        set count [expr {[dict exists $hold_counts [list $level $kind]] ? [dict get $hold_counts [list $level $kind]] : 0}]
        puts $report [format "hold cells %-18s %-34s %5d" $level $kind $count]
    }
    puts $report [format "hold cells %-18s %-34s %5d" $level total [llength $cells]]
}
puts $report ""
puts $report "hold budgets: [llength $figures] port figures, [llength $hold_rows] hold cells traced"
close $report

# FIGURES FOR THE CHECK
# The partition alone is timed with the derived budgets against the flat slack of every port.
set handle [open $report_dir/budgets.txt w]
dict for {key figure} $settings {
    puts $handle [format "%s %s %.2f" {*}$key [budget_floor [lindex $figure end]]]
}
close $handle
set handle [open $report_dir/flat_slacks.txt w]
foreach row $slacks {
    puts $handle [join $row " "]
}
close $handle
