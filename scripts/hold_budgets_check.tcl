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

# MIN DELAYS OF THE CONSTRAINTS
# Read back from the timer in each mode, before the derived budgets replace them. A group takes the
# largest min delay of its ports, which must count from the same reference register as the derived budgets.
need_file $::env(SIGNOFF_SDC_DIR)/sdc.tcl "sign-off's SDC helper"
source $::env(SIGNOFF_SDC_DIR)/sdc.tcl
set constraint_min {}
foreach mode $modes {
    set_mode $mode
    set outside [at_mean_arrival clk]
    if {![dict exists $outside -reference_pin]} {
        error "the mean arrival in $mode gives no reference pin ($outside)"
    }
    set counted [list "-clock \[get_clocks {[dict get $outside -clock]}\]" \
        "-reference_pin \[get_pins {[get_full_name [dict get $outside -reference_pin]]}\]"]
    set written $report_dir/constraints_$mode.sdc
    write_sdc -no_timestamp $written
    set delays {}
    foreach line [read_lines $written "constraints written in $mode"] {
        if {![regexp {^set_(input|output)_delay } $line]} continue
        if {![regexp {^set_(input|output)_delay (-?[0-9.]+) (.*) \[get_ports (\{[^\}]*\}|\S+)\]$} $line -> kind value options ports]} {
            error "unparsed port delay '$line' in $written"
        }
        if {[regexp {(^| )-max( |$)} $options]} continue
        foreach name [lindex $ports 0] {
            dict lappend delays [list $name $kind] [list $value $options]
        }
    }
    foreach group $data_groups {
        foreach port [group_ports "" $group] {
            lassign $port name direction
            if {![dict exists $delays [list $name $direction]]} {
                error "no min $direction delay on $name in $mode"
            }
            foreach delay [dict get $delays [list $name $direction]] {
                lassign $delay value options
                if {[string first [lindex $counted 0] $options] < 0 || [string first [lindex $counted 1] $options] < 0} {
                    error "the min delay on $name in $mode counts from '$options', not from the mean arrival"
                }
                set key [list $group $direction]
                if {![dict exists $constraint_min $key] || $value > [lindex [dict get $constraint_min $key] 0]} {
                    dict set constraint_min $key [list $value $name $mode]
                }
            }
        }
    }
}
foreach group $data_groups {
    foreach direction {input output} {
        if {![dict exists $constraint_min [list $group $direction]]} {
            error "no min delay of the $group ${direction}s in the constraints"
        }
    }
}

# DERIVED BUDGETS IN THE CONSTRAINTS
# Each group's min delays are set again at the derived budgets, against the reference register that the
# constraints count from. The max delays stay as the constraints give them.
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
puts $report "constraints $::env(SDC_FILE), min delays at most the derived budgets"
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
puts $report ""
foreach group $data_groups {
    foreach direction {input output} {
        set key [list $group $direction]
        lassign [dict get $constraint_min $key] value name mode
        set derived [dict get $budgets $key]
        set verdict [expr {$value <= $derived + 1e-6 ? "pass" : "fail"}]
        incr [expr {$verdict eq "pass" ? "passed" : "failed"}]
        puts $report [format "constraint %s %s %s min delay %.3f at %s in %s, derived %.2f" $group $direction $verdict \
            $value $name $mode $derived]
    }
}
puts $report "hold budget check: $passed passed, $failed failed"
close $report
exit [expr {$failed ? 1 : 0}]
