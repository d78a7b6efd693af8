set side $::env(VIEW_SIDE)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set scene func_slow

# PORT GROUPS
# Each group: the clock of its budgets, its inputs and its outputs. Scan chain 5 shifts on ring_clk.
set groups {
    load      clk      {load_valid load_type[*] load_data[*]}                    {load_ready}
    weight    clk      {weight_ready}                                           {weight_valid weight_data[*]}
    ring      ring_clk {ring_in_data[*] ring_in_frame}                          {ring_out_data[*] ring_out_frame}
    scan_core clk      {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]} {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}
    scan_ring ring_clk {scan_in[5]}                                             {scan_out[5]}
    reset     -        {rst_n ring_rst_n}                                       {}
    test      -        {scan_en test_mode}                                      {}
}

# Worst slack of the paths that a selection gives, or "none".
proc worst_slack {side args} {
    with_output_to_variable text [list report_checks -path_delay $side -scenes $::scene -format slack_only -digits 4 {*}$args]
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

proc group_ports {patterns} {
    set ports {}
    foreach pattern $patterns {
        set found [get_ports -quiet $pattern]
        if {![llength $found]} {
            error "no port matches $pattern"
        }
        lappend ports {*}$found
    }
    return $ports
}

# Every port but the clocks must stand in one group.
proc check_groups {} {
    set grouped {}
    foreach {group clock inputs outputs} $::groups {
        foreach port [group_ports [concat $inputs $outputs]] {
            lappend grouped [get_full_name $port]
        }
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name ni {clk ring_clk} && $name ni $grouped} {
            error "port $name is in no group"
        }
    }
}

proc group_slacks {report} {
    foreach {group clock inputs outputs} $::groups {
        foreach direction {in out} patterns [list $inputs $outputs] {
            if {![llength $patterns]} continue
            set option [expr {$direction eq "in" ? "-from" : "-to"}]
            set ports [group_ports $patterns]
            puts $report "slack $group $direction [worst_slack max $option $ports] [worst_slack min $option $ports]"
        }
    }
}

# FLAT
# Both levels from their routed netlists with sign-off's parasitics. The port budgets count from the
# reference pin that the constraints chose, whose clock arrival is written beside the slacks.
if {$side eq "flat"} {
    source [file dirname [info script]]/flat_setup.tcl
    check_groups
    set report [open $report_dir/port_slack.rpt w]
    puts $report "Port-path slack of raycast_top in $scene, flat with [join $partitions {, }] as netlists."
    foreach clock {clk ring_clk} {
        set outside [at_mean_arrival $clock]
        if {[set at [lsearch $outside -reference_pin]] < 0} {
            error "the port budgets of $clock have no reference pin"
        }
        set pin [lindex $outside $at+1]
        with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "no rising $clock arrival at [get_full_name $pin]"
        }
        puts $report "reference $clock [get_full_name $pin] $early $late"
    }
    group_slacks $report
    close $report
    exit
}

# VIEW
# A wrapper of one instance of the view's cell, with the ports of the hand-off netlist.
if {$side ne "view"} {
    error "VIEW_SIDE is $side, not flat or view"
}
set in [open $::env(VIEW_NETLIST)]
set text [read $in]
close $in
if {![regexp {module raycast_top\s*\(([^;]*)\);(.*?)\n\s*\n} $text -> names declarations]} {
    error "no module raycast_top in $::env(VIEW_NETLIST)"
}
set ports [lmap name [split $names ","] {string trim $name}]
set wrapper "module raycast_top_view ([join $ports {, }]);\n"
foreach line [split $declarations "\n"] {
    if {[regexp {^\s*(input|output|inout)\s} $line]} {
        append wrapper "$line\n"
    }
}
append wrapper " raycast_top u_top ([join [lmap port $ports {string cat .$port ( $port )}] {, }]);\nendmodule\n"
set out [open $report_dir/raycast_top_view.v w]
puts -nonewline $out $wrapper
close $out

set libs [list $::env(STDCELL_SLOW_LIB) $::env(VIEW_LIB)]
foreach lib $libs {
    read_liberty $lib
}
read_verilog $report_dir/raycast_top_view.v
link_design raycast_top_view
check_groups

set ::clock_tree_built 1
set ::MODE func
read_sdc -mode func $::env(SDC_FILE)
define_scene $scene -mode func -liberty $libs

set report [open $report_dir/port_slack.rpt w]
puts $report "Port-path slack of raycast_top in $scene, from the view $::env(VIEW_LIB) in a wrapper."
group_slacks $report
close $report

# COMPARISON
# The view is timed from the clock pin, and the flat run from the reference pin's arrival, so the
# difference holds that arrival, early or late as each check takes it. The residual leaves it out.
proc slack_lines {path} {
    set in [open $path]
    set lines {}
    foreach line [split [read $in] "\n"] {
        if {[lindex $line 0] in {slack reference}} {
            lappend lines $line
        }
    }
    close $in
    return $lines
}
set flat {}
set arrival {}
foreach line [slack_lines $::env(FLAT_REPORT)] {
    if {[lindex $line 0] eq "reference"} {
        lassign $line - clock pin early late
        dict set arrival $clock [list $early $late]
    } else {
        lassign $line - group direction setup hold
        dict set flat "$group $direction" [list $setup $hold]
    }
}

set clocks {}
foreach {group clock inputs outputs} $groups {
    dict set clocks $group $clock
}
set report [open $report_dir/port_slack.rpt a]
puts $report ""
puts $report [format "%-10s %-4s %-6s %9s %9s %11s %9s" group side check flat view difference residual]
set failed 0
set compared 0
foreach line [slack_lines $report_dir/port_slack.rpt] {
    lassign $line - group direction setup hold
    set clock [dict get $clocks $group]
    if {![dict exists $flat "$group $direction"]} {
        error "the flat report has no $group $direction"
    }
    foreach check {setup hold} view [list $setup $hold] flat_slack [dict get $flat "$group $direction"] {
        if {$view eq "none" && $flat_slack eq "none"} {
            puts $report [format "%-10s %-4s %-6s %9s %9s %11s %9s" $group $direction $check none none - -]
            continue
        }
        if {$view eq "none" || $flat_slack eq "none"} {
            puts $report [format "%-10s %-4s %-6s %9s %9s %11s %9s" $group $direction $check $flat_slack $view - -]
            puts $report "check $group $direction $check fail: paths on one side only"
            incr failed
            continue
        }
        set difference [expr {$view - $flat_slack}]
        set residual -
        if {$clock ne "-"} {
            lassign [dict get $arrival $clock] early late
            set late_side [expr {($direction eq "in") == ($check eq "setup")}]
            set residual [format %.3f [expr {$late_side ? $difference - $late : $difference + $early}]]
        }
        puts $report [format "%-10s %-4s %-6s %9.3f %9.3f %11.3f %9s" $group $direction $check $flat_slack $view $difference $residual]
        incr compared
    }
}
puts $report "view check: $compared compared, $failed failed"
close $report
exit [expr {$failed ? 1 : 0}]
