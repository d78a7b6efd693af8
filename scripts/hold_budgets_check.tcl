source [file dirname [info script]]/flat_setup.tcl
source [file dirname [info script]]/partition_ports.tcl
file delete $report_dir/hold_budgets_check.rpt

set margin $::env(HOLD_MARGIN)

proc read_lines {path what} {
    need_file $path $what
    set handle [open $path]
    set lines [lsearch -all -inline -not [split [read $handle] "\n"] ""]
    close $handle
    return $lines
}

# DERIVED BUDGETS
set budgets {}
foreach line [read_lines $::env(HOLD_BUDGETS) "derived budgets"] {
    if {![regexp {^(\S+) (input|output) (-?[0-9.]+)$} $line -> group direction value]} {
        error "unparsed budget line '$line'"
    }
    dict set budgets [list $group $direction] $value
}
foreach group $data_groups {
    foreach direction {input output} {
        if {![dict exists $budgets [list $group $direction]]} {
            error "no derived $direction budget of the group $group"
        }
    }
}

# FLAT SLACK
# The least of the four instances for each port and scene.
set flat {}
foreach line [read_lines $::env(HOLD_FLAT_SLACKS) "flat slacks"] {
    if {![regexp {^(\S+) (\S+) (\S+) (input|output) (\S+) (-?[0-9.]+)$} $line -> scene partition group direction name slack]} {
        error "unparsed flat slack line '$line'"
    }
    set key [list $scene $group $direction $name]
    if {![dict exists $flat $key] || $slack < [dict get $flat $key]} {
        dict set flat $key $slack
    }
}
if {![dict size $flat]} {
    error "no flat slacks in $::env(HOLD_FLAT_SLACKS)"
}

# DERIVED BUDGETS IN THE CONSTRAINTS
# Each group's min delays are set again at the derived budgets, against the reference register that the
# constraints count from. The max delays stay as the constraints give them.
need_file $::env(SIGNOFF_SDC_DIR)/sdc.tcl "sign-off's SDC helper"
source $::env(SIGNOFF_SDC_DIR)/sdc.tcl
foreach mode $modes {
    set_mode $mode
    set outside [at_mean_arrival clk]
    foreach group $data_groups {
        foreach port [group_ports "" $group] {
            lassign $port name direction
            set budget [dict get $budgets [list $group $direction]]
            if {$direction eq "input"} {
                set_input_delay {*}$outside -min $budget [get_ports $name]
            } else {
                set_output_delay {*}$outside -min $budget [get_ports $name]
            }
        }
    }
}
set_mode func

# OWN SLACK AGAINST FLAT SLACK
# The partition's own check must stay at least the margin more pessimistic than flat timing at every port.
set worst {}
dict for {key flat_slack} $flat {
    lassign $key scene group direction name
    set pins [edge_pins "" $name $direction]
    with_output_to_variable text [list report_checks -path_delay min -scenes $scene -through $pins -format slack_only -digits 4]
    set own ""
    foreach {-> slack} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] {
        if {$own eq "" || $slack < $own} {
            set own $slack
        }
    }
    if {$own eq ""} {
        error "no hold slack through $name in $scene of the partition alone"
    }
    set kept [expr {$flat_slack - $own}]
    set group_key [list $group $direction $scene]
    if {![dict exists $worst $group_key] || $kept < [lindex [dict get $worst $group_key] 0]} {
        dict set worst $group_key [list $kept $name $flat_slack $own]
    }
}

set report [open $report_dir/hold_budgets_check.rpt w]
puts $report "raycast_partition alone with the derived budgets, against the least flat hold slack of the four instances"
puts $report [format "margin %.2f ns" $margin]
puts $report ""
set passed 0
set failed 0
foreach group $data_groups {
    foreach direction {input output} {
        foreach scene {func_fast func_slow shift_fast shift_slow} {
            set group_key [list $group $direction $scene]
            if {![dict exists $worst $group_key]} {
                error "no flat slack of the $group ${direction}s in $scene"
            }
            lassign [dict get $worst $group_key] kept name flat_slack own
            set verdict [expr {$kept >= $margin ? "pass" : "fail"}]
            incr [expr {$verdict eq "pass" ? "passed" : "failed"}]
            puts $report [format "check %s %s %s %s %.3f kept at %s (budget %.2f, flat %.3f, own %.3f)" $group $direction $scene \
                $verdict $kept $name [dict get $budgets [list $group $direction]] $flat_slack $own]
        }
    }
}
puts $report "hold budget check: $passed passed, $failed failed"
close $report
exit [expr {$failed ? 1 : 0}]
