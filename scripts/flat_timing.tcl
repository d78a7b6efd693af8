source [file dirname [info script]]/flat_setup.tcl
set scenes {func_slow func_fast shift_slow shift_fast}
set buses {dispatch {dispatch_*} result {result_*} map_write {map_write_*} scan {scan_in* scan_out*}}
set results {}

proc verdict {name passed detail} {
    lappend ::results [list $name $passed $detail]
}

# Worst slack over every path group of a scene, or "none".
proc worst_slack {scene side args} {
    with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -format slack_only -digits 4 {*}$args]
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

# Total negative slack and the count of failing endpoints of a scene.
proc negative_slack {scene side} {
    with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -format end -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1 -digits 4]
    set total 0.0
    set count 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*\S+(?:\s+\([^)]*\))?\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)\s*\(VIOLATED\)\s*$} $line -> slack]} {
            set total [expr {$total + $slack}]
            incr count
        } elseif {[regexp {VIOLATED} $line]} {
            error "unparsed endpoint line '$line'"
        }
    }
    list $total $count
}

set report [open $report_dir/flat_timing.rpt w]
if {$level eq "raycast_top"} {
    puts $report "Flat timing of raycast_top with [join $partitions {, }] linked as netlists."
} else {
    puts $report "Timing of raycast_partition alone."
}
foreach corner $corners {
    set corner_upper [string toupper $corner]
    set files [list $::env(PARTITION_SPEF_${corner_upper})]
    if {$level eq "raycast_top"} {
        set files [linsert $files 0 $::env(TOP_SPEF_${corner_upper})]
    }
    puts $report "$corner parasitics: [join $files {, }]"
}
puts $report ""

# PARASITICS
# A driver without any loads has no net to annotate, so only loaded drivers count.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        error "unannotated driver '$name' is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend bare $name
    }
}
regexp {([0-9]+) partially} $text -> partial
verdict parasitics [expr {![llength $bare]}] \
    "[llength $bare] loaded drivers without parasitics[expr {[llength $bare] ? ", such as [lrange $bare 0 2]" : ""}]; $partial drivers annotated in part"

# SLACK BY MODE AND CORNER
puts $report [format "%-11s %-6s %9s %10s %10s" scene check WNS TNS endpoints]
foreach scene $scenes {
    foreach {side check} {max setup min hold} {
        set worst [worst_slack $scene $side]
        lassign [negative_slack $scene $side] total count
        puts $report [format "%-11s %-6s %9s %10.3f %10d" $scene $check $worst $total $count]
        if {$worst eq "none"} {
            verdict "$check $scene" 0 "no paths"
        } else {
            verdict "$check $scene" [expr {$worst >= 0}] [format "WNS %.3f ns, TNS %.3f ns, %d endpoints" $worst $total $count]
        }
    }
}
puts $report ""

# BOUNDARY BUSES
# The worst path through each bus of each partition instance shows whether the one partition
# constraint set holds in every placement.
if {$level eq "raycast_top"} {
    set header [format "%-15s %-10s" partition bus]
    foreach scene $scenes {
        append header [format " %11s %11s" "$scene" ""]
    }
    puts $report "Worst slack through the partition ports, setup then hold, ns"
    puts $report $header
    set boundary_pins {}
    foreach partition $partitions {
        set worst_setup none
        set worst_hold none
        foreach {bus patterns} $buses {
            set pins {}
            foreach pattern $patterns {
                lappend pins {*}[get_pins -quiet $partition/$pattern]
            }
            if {![llength $pins]} {
                error "no pins $partition/$patterns"
            }
            lappend boundary_pins {*}$pins
            set line [format "%-15s %-10s" $partition $bus]
            foreach scene $scenes {
                set setup [worst_slack $scene max -through $pins]
                set hold [worst_slack $scene min -through $pins]
                append line [format " %11s %11s" $setup $hold]
                if {$setup ne "none" && ($worst_setup eq "none" || $setup < $worst_setup)} {
                    set worst_setup $setup
                }
                if {$hold ne "none" && ($worst_hold eq "none" || $hold < $worst_hold)} {
                    set worst_hold $hold
                }
            }
            puts $report $line
        }
        verdict "boundary $partition" [expr {$worst_setup ne "none" && $worst_hold ne "none" && $worst_setup >= 0 && $worst_hold >= 0}] \
            "worst setup $worst_setup ns, worst hold $worst_hold ns"
    }
    puts $report ""
    report_checks -path_delay max -scenes func_slow -through $boundary_pins -group_path_count 4 -digits 3 > $report_dir/boundary_setup.rpt
    report_checks -path_delay min -scenes {func_fast func_slow} -through $boundary_pins -group_path_count 4 -digits 3 > $report_dir/boundary_hold.rpt
}
report_checks -path_delay max -scenes func_slow -group_path_count 4 -digits 3 > $report_dir/setup.rpt
report_checks -path_delay min -scenes {func_fast func_slow shift_fast} -group_path_count 4 -digits 3 > $report_dir/hold.rpt

# VERDICT
set failed 0
foreach result $results {
    lassign $result name passed detail
    puts $report "check $name [expr {$passed ? "pass" : "fail"}] $detail"
    incr failed [expr {!$passed}]
}
puts $report "flat timing: [expr {[llength $results] - $failed}] passed, $failed failed"
close $report
exit [expr {$failed ? 1 : 0}]
