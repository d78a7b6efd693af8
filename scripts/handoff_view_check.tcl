set side $::env(VIEW_SIDE)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set partitions {u_partition_nw u_partition_sw u_partition_ne u_partition_se}
set modes {func shift}

# Setup is timed at slow and hold at fast, or both at typical for the typical views.
set setup_corner slow
set hold_corner fast
if {[info exists ::env(VIEW_CORNERS)]} {
    lassign $::env(VIEW_CORNERS) setup_corner hold_corner
}
set corners [lsort -unique [list $setup_corner $hold_corner]]
set scenes {}
foreach mode $modes {
    foreach corner $corners {
        lappend scenes ${mode}_$corner
    }
}

# PORT GROUPS OF THE TOP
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

# BOUNDS
# How far a view's slack may lie above the flat slack (optimistic) and below it (pessimistic), in ns,
# for each comparison and check.
set bounds {
    top_slow       {setup {0.05 0.30} hold {0.05 0.30}}
    top_fast       {hold {0.05 0.13}}
    top_typ        {setup {0.05 0.30} hold {0.05 0.13}}
    partition_slow {setup {0.05 0.30}}
    partition_fast {hold {0.05 0.13}}
    partition_typ  {setup {0.05 0.30} hold {0.05 0.13}}
}

# The largest joint-input share that a partition row may carry, in ns. The integration notes state it
# as what a top timed on the views may miss where the instances' outputs meet.
set joint_share_bound 0.10
if {[info exists ::env(VIEW_JOINT_SHARE_BOUND)]} {
    set joint_share_bound $::env(VIEW_JOINT_SHARE_BOUND)
}

# LIBERTY COPY WITH AN OFFSET
# Every value of the timing groups of one type, moved by a fixed amount. It makes the wrong views of the
# self-test, and runs in a plain Tcl shell.
if {$side eq "offset"} {
    set in [open $::env(VIEW_LIB)]
    set lines [split [read $in] "\n"]
    close $in
    set type $::env(OFFSET_TYPE)
    set amount $::env(OFFSET_AMOUNT)
    set moved 0
    set inside 0
    set out {}
    foreach line $lines {
        if {[regexp {^\s*(timing|pin)\s*\(} $line]} {
            set inside 0
        } elseif {[regexp "^\\s*timing_type\\s*:\\s*$type\\s*;" $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*(values\()?\s*"[-0-9.,e]+"} $line]} {
            regexp {^([^"]*")([^"]*)(".*)$} $line -> head numbers tail
            set numbers [join [lmap value [split $numbers ,] { format %.5f [expr {$value + $amount}] }] ,]
            set line "$head$numbers$tail"
            incr moved
        }
        lappend out $line
    }
    if {!$moved} {
        error "no $type values in $::env(VIEW_LIB)"
    }
    set handle [open $::env(VIEW_OUTPUT) w]
    puts -nonewline $handle [join $out "\n"]
    close $handle
    puts "moved $moved rows of $type by $amount ns into $::env(VIEW_OUTPUT)"
    exit
}

# SLOW AND FAST VIEWS
# Each clock-to-output arc of a fast view must lie below the same arc of the slow view. A view written
# in a session that holds both corners carries the slow clock-to-output, and fails here. Each table is
# taken at its smallest value, at the smallest slew and load. It runs in a plain Tcl shell.
if {$side eq "corners"} {
    # {library voltage temperature arcs}, the arcs by "pin related_pin early|late table".
    proc output_arcs {path} {
        set in [open $path]
        set lines [split [read $in] "\n"]
        close $in
        set library ""
        set voltage ""
        set temperature ""
        set arcs {}
        set pin ""
        set related ""
        set type ""
        set early 0
        set table ""
        set numbers ""
        foreach line $lines {
            regexp {^\s*library\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> library
            regexp {^\s*nom_voltage\s*:\s*([-0-9.]+)} $line -> voltage
            regexp {^\s*nom_temperature\s*:\s*([-0-9.]+)} $line -> temperature
            if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
                set type ""
                continue
            }
            if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
                set related ""
                set type ""
                set early 0
                continue
            }
            regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> related
            regexp {^\s*timing_type\s*:\s*([a-z_]+)} $line -> type
            # The view keeps its early times in the groups with an sdf_cond.
            if {[regexp {^\s*sdf_cond\s*:} $line]} {
                set early 1
            }
            if {[regexp {^\s*(cell_rise|cell_fall)\s*\(} $line -> table]} {
                set numbers ""
                continue
            }
            if {$table eq "" || ![regexp {values|^\s*"} $line]} continue
            append numbers [regsub -all {[^-0-9.,e]} [regsub {^.*values\s*\(} $line ""] ","]
            if {![string match *)* $line]} continue
            if {$type in {rising_edge falling_edge}} {
                set values [lsearch -all -inline -not [split $numbers ,] ""]
                if {![llength $values]} {
                    error "an empty $table table of $pin in $path"
                }
                set key [list $pin $related [expr {$early ? "early" : "late"}] $table]
                if {[dict exists $arcs $key]} {
                    error "two $table tables of $pin from $related in $path"
                }
                dict set arcs $key [tcl::mathfunc::min {*}$values]
            }
            set table ""
        }
        if {$library eq "" || $voltage eq "" || $temperature eq ""} {
            error "no library name, nominal voltage or temperature in $path"
        }
        list $library $voltage $temperature $arcs
    }

    set level $::env(VIEW_LEVEL)
    lassign [output_arcs $::env(VIEW_SLOW_LIB)] slow_library slow_voltage slow_temperature slow_arcs
    lassign [output_arcs $::env(VIEW_FAST_LIB)] fast_library fast_voltage fast_temperature fast_arcs
    if {![dict size $slow_arcs]} {
        error "no clock-to-output arcs in $::env(VIEW_SLOW_LIB)"
    }
    set report [open $report_dir/$level.rpt w]
    puts $report "Clock-to-output arcs of $level, slow view $::env(VIEW_SLOW_LIB) against fast view $::env(VIEW_FAST_LIB)."
    puts $report "library slow $slow_library $slow_voltage $slow_temperature"
    puts $report "library fast $fast_library $fast_voltage $fast_temperature"
    set compared 0
    set failed 0
    set closest {}
    set closest_ratio -1
    dict for {key fast_value} $fast_arcs {
        if {![dict exists $slow_arcs $key]} {
            puts $report "check clock_to_output $level fail: $key is in the fast view alone"
            incr failed
        }
    }
    dict for {key slow_value} $slow_arcs {
        if {![dict exists $fast_arcs $key]} {
            puts $report "check clock_to_output $level fail: $key is in the slow view alone"
            incr failed
            continue
        }
        set fast_value [dict get $fast_arcs $key]
        incr compared
        set ratio [expr {$slow_value > 0 ? $fast_value / $slow_value : 1.0}]
        if {$ratio > $closest_ratio} {
            set closest_ratio $ratio
            set closest [list $key $slow_value $fast_value]
        }
        if {$fast_value >= $slow_value} {
            puts $report "check clock_to_output $level fail: $key is $fast_value ns in the fast view and $slow_value ns in the slow one"
            incr failed
        }
    }
    lassign $closest key slow_value fast_value
    puts $report "closest $level [join $key { }] $slow_value $fast_value [format %.3f $closest_ratio]"

    # The typical view's arcs must lie between the other two.
    if {[info exists ::env(VIEW_TYP_LIB)]} {
        lassign [output_arcs $::env(VIEW_TYP_LIB)] typ_library typ_voltage typ_temperature typ_arcs
        puts $report "library typ $typ_library $typ_voltage $typ_temperature"
        set typ_compared 0
        set typ_failed 0
        dict for {key typ_value} $typ_arcs {
            if {![dict exists $slow_arcs $key]} {
                puts $report "check clock_to_output $level fail: $key is in the typical view and not in the slow one"
                incr typ_failed
            }
        }
        dict for {key slow_value} $slow_arcs {
            if {![dict exists $typ_arcs $key]} {
                puts $report "check clock_to_output $level fail: $key is not in the typical view"
                incr typ_failed
                continue
            }
            set typ_value [dict get $typ_arcs $key]
            if {![dict exists $fast_arcs $key]} continue
            set fast_value [dict get $fast_arcs $key]
            incr typ_compared
            if {$typ_value >= $slow_value || $typ_value <= $fast_value} {
                puts $report "check clock_to_output $level fail: $key is $typ_value ns in the typical view, outside $fast_value to $slow_value ns"
                incr typ_failed
            }
        }
        puts $report "typical $level: $typ_compared compared, $typ_failed failed"
        incr failed $typ_failed
    }
    puts $report "view check corners $level: $compared compared, $failed failed"
    close $report
    exit [expr {$failed ? 1 : 0}]
}

# RUN RECORD
# Written in a plain Tcl shell from the reports of the flat run, of the three runs on views and of the
# comparison of the slow and fast views.
if {$side eq "record"} {
    set check_dir $::env(CHECK_DIR)
    set comparisons {
        top_slow       top_slow  "Top, slow view"
        top_fast       top_fast  "Top, fast view"
        partition_slow partition "Partition, slow view"
        partition_fast partition "Partition, fast view"
        top_typ        top_typ   "Top, typical view"
        partition_typ  partition_typ "Partition, typical view"
    }
    proc read_file {path} {
        if {![file exists $path]} {
            error "no report $path"
        }
        set handle [open $path]
        set text [read $handle]
        close $handle
        return $text
    }

    set rows {}
    foreach {comparison folder title} $comparisons {
        if {![regexp {view check [a-z_]+: [0-9]+ compared, [0-9]+ failed} [read_file $check_dir/$folder/port_slack.rpt]]} {
            error "the run on $folder did not finish its comparison"
        }
        foreach line [split [read_file $check_dir/$folder/residuals.txt] "\n"] {
            if {[llength $line] && [lindex $line 0] eq $comparison} {
                lappend rows $line
            }
        }
    }
    set unselected {}
    foreach line [split [read_file $check_dir/flat/port_slack.rpt] "\n"] {
        if {[lindex $line 0] eq "unselected"} {
            lappend unselected "``[lindex $line end]``"
        }
    }
    set unselected [lsort -unique -dictionary $unselected]

    # Slow and fast views of each level.
    set levels {raycast_partition raycast_top}
    set corner_rows {}
    foreach level $levels {
        set text [read_file $check_dir/corners/$level.rpt]
        if {![regexp -line "^view check corners $level: (\[0-9\]+) compared, (\[0-9\]+) failed$" $text -> compared failed]} {
            error "the comparison of the slow and fast views of $level did not finish"
        }
        foreach corner {slow typ fast} {
            if {![regexp -line "^library $corner (\\S+) (\\S+) (\\S+)$" $text -> library($corner) voltage($corner) temperature($corner)]} {
                error "no $corner library in the comparison of $level"
            }
        }
        if {![regexp -line "^closest $level (\\S+) (\\S+) (\\S+) (\\S+) (\\S+) (\\S+) (\\S+)$" $text -> pin related kind table slow fast ratio]} {
            error "no closest arc in the comparison of $level"
        }
        if {![regexp -line "^typical $level: (\[0-9\]+) compared, (\[0-9\]+) failed$" $text -> typ_compared typ_failed]} {
            error "the typical view of $level was not compared with the slow and fast ones"
        }
        lappend corner_rows [list $level "$library(slow), $voltage(slow) V, $temperature(slow) C" \
            "$library(fast), $voltage(fast) V, $temperature(fast) C" $compared "``$pin`` from ``$related``, $kind $table" \
            $slow $fast "$library(typ), $voltage(typ) V, $temperature(typ) C: $typ_compared between, $typ_failed outside" \
            [expr {$failed ? "fail" : "pass"}]]
        set corner_failed($level) $failed
    }

    proc table_row {record values} {
        set marker "* -"
        foreach value $values {
            puts $record "   $marker $value"
            set marker "  -"
        }
    }
    proc short_sum {path} {
        string range [lindex [exec sha256sum $path] 0] 0 11
    }
    set record [open $::env(VIEW_RECORD) w]
    puts $record "Timing views against flat timing"
    puts $record "================================"
    puts $record ""
    puts $record "This file is generated by \`\`make handoff-view-check\`\` (\`\`scripts/handoff_view_check.tcl\`\`), which"
    puts $record "\`\`make handoff\`\` runs before it writes the manifest. It compares the Liberty views with flat timing of"
    puts $record "the routed layouts $::env(LAYOUT_SOURCES)."
    if {[info exists ::env(VIEW_RUN)] && $::env(VIEW_RUN) ne ""} {
        puts $record $::env(VIEW_RUN)
    }
    puts $record ""
    puts $record "Flat timing linked both levels' netlists with sign-off's parasitics:"
    puts $record ""
    foreach path $::env(PARASITIC_FILES) {
        puts $record "- \`\`$path\`\` (SHA-256 [short_sum $path])"
    }
    puts $record ""
    puts $record "The views compared:"
    puts $record ""
    foreach path $::env(VIEW_FILES) {
        puts $record "- \`\`$path\`\` (SHA-256 [short_sum $path])"
    }
    puts $record ""
    puts $record "Both levels are timed under the top's constraints in \`\`func\`\` and in \`\`shift\`\`, setup at slow and hold at"
    puts $record "fast. The views are written in \`\`func\`\`, and the same files serve both modes, so the \`\`shift\`\` columns"
    puts $record "show whether they hold for scan shift at 40 ns with \`\`scan_en\`\` and \`\`test_mode\`\` high. The typical"
    puts $record "views are compared with a flat run at typical of their own, at setup and at hold, under the bounds of"
    puts $record "the slow comparison for setup and of the fast one for hold. The top's slow"
    puts $record "view is compared at setup and hold and its fast view at hold, each as the one instance of a wrapper, port"
    puts $record "group by port group. The partition's slow and fast views stand in for the four instances in the top's"
    puts $record "routed netlist with the top's parasitics. Every path through an instance's pins is compared with the"
    puts $record "same paths timed flat, by port group and direction. Pins that a path joins to a port of the top, the"
    puts $record "ends of the scan chains, are kept apart in the port rows, because their paths count from the reference"
    puts $record "register of the top's port budgets, which the two runs pick among different flops."
    puts $record ""
    puts $record "The residual is the view's slack less the flat slack, with the reference register's arrival taken out."
    puts $record "It is positive where the view is optimistic. A check fails when a residual leaves its bound, or when"
    puts $record "one side has paths and the other none. The bounds are the same in both modes."
    puts $record ""
    puts $record "The timer counts the inputs of a gate that carry one signal as switching together, which slows the"
    puts $record "gate. Flat, it sees that outputs of the four partition instances carry one signal where the top's logic"
    puts $record "gathers them (each instance's \`\`map_write_ready\`\` register holds 1 after reset); on the views it"
    puts $record "cannot, since a view holds arcs and no registers. The partition's residual is therefore taken with the"
    puts $record "inputs of every gate timed apart in both runs, and the slack columns show both runs as the timer reads"
    puts $record "them by default. The joint-input share is the residual with joint inputs less the residual without:"
    puts $record "what the views miss at the top's gates where the instances meet. It is bounded at +$joint_share_bound ns on its"
    puts $record "own. Flat timing (\`\`make flat-timing\`\`) keeps the joint inputs, and holds these paths."
    puts $record ""
    puts $record ".. list-table:: Bounds of the residual, ns"
    puts $record "   :header-rows: 1"
    puts $record ""
    table_row $record {comparison check "optimistic by at most" "pessimistic by at most"}
    foreach {comparison folder title} $comparisons {
        dict for {check limits} [dict get $bounds $comparison] {
            table_row $record [list $title $check [lindex $limits 0] [lindex $limits 1]]
        }
    }
    puts $record ""

    set total_failed 0
    foreach {comparison folder title} $comparisons {
        set table {}
        set summaries {}
        foreach mode $modes {
            set compared 0
            set failed 0
            set residual_values {}
            set share_values {}
            foreach line $rows {
                lassign $line name line_mode row check flat_slack view_slack residual verdict share
                if {$name ne $comparison || $line_mode ne $mode} continue
                if {$share eq ""} {
                    error "$title: a residual line without its joint-input share: $line"
                }
                dict set table [list $row $check] $mode [list $flat_slack $view_slack $residual $verdict $share]
                if {$share ne "-"} {
                    lappend share_values $share
                }
                incr compared
                incr failed [expr {$verdict ne "pass"}]
                if {$residual ne "-"} {
                    lappend residual_values $residual
                }
            }
            if {![llength $residual_values]} {
                error "$title: no residual in $mode"
            }
            lappend summaries [format "In \`\`%s\`\` %d compared, %d failed, with residuals from %.3f to %+.3f ns." $mode \
                $compared $failed [tcl::mathfunc::min {*}$residual_values] [tcl::mathfunc::max {*}$residual_values]]
            if {[llength $share_values]} {
                lappend summaries [format "Joint-input shares from %.3f to %+.3f ns." \
                    [tcl::mathfunc::min {*}$share_values] [tcl::mathfunc::max {*}$share_values]]
            }
            incr total_failed $failed
        }
        puts $record $title
        puts $record [string repeat - [string length $title]]
        puts $record ""
        puts $record ".. list-table:: Slack, ns"
        puts $record "   :header-rows: 1"
        puts $record ""
        set shared [string match partition* $comparison]
        if {$shared} {
            table_row $record {row check "func flat" "func view" "func residual" "func joint share" \
                "shift flat" "shift view" "shift residual" "shift joint share" verdict}
        } else {
            table_row $record {row check "func flat" "func view" "func residual" "shift flat" "shift view" "shift residual" verdict}
        }
        dict for {row_check by_mode} $table {
            set values $row_check
            set verdicts {}
            foreach mode $modes {
                if {[dict exists $by_mode $mode]} {
                    lassign [dict get $by_mode $mode] flat_slack view_slack residual verdict share
                    lappend values $flat_slack $view_slack $residual
                    if {$shared} {
                        lappend values $share
                    }
                    if {$verdict ne "pass"} {
                        lappend verdicts "$verdict in $mode"
                    }
                } else {
                    lappend values - - -
                    if {$shared} {
                        lappend values -
                    }
                }
            }
            lappend values [expr {[llength $verdicts] ? [join $verdicts ", "] : "pass"}]
            table_row $record $values
        }
        puts $record ""
        puts $record [join $summaries " "]
        puts $record ""
    }

    puts $record "Slow and fast views"
    puts $record "-------------------"
    puts $record ""
    puts $record "Each level's views are written one corner a session, since a session that holds several corners writes"
    puts $record "the slow clock-to-output into every view. Every clock-to-output table of the fast view must therefore"
    puts $record "lie below the same table of the slow view, each taken at its smallest slew and load. The table gives the"
    puts $record "arc whose fast value comes closest to its slow one. Each table of the typical view must lie strictly"
    puts $record "between the slow and the fast one."
    puts $record ""
    puts $record ".. list-table:: Clock-to-output, slow view against fast view"
    puts $record "   :header-rows: 1"
    puts $record ""
    table_row $record {level "slow view" "fast view" "tables compared" "closest arc" "slow, ns" "fast, ns" "typical view" verdict}
    foreach row $corner_rows {
        table_row $record $row
    }
    puts $record ""
    foreach level $levels {
        incr total_failed $corner_failed($level)
    }

    if {[llength $unselected]} {
        puts $record "Pins that no path passes in the flat run, and which are left out: [join $unselected {, }]."
        puts $record ""
    }
    puts $record "The reset and test inputs of the top carry no residual, since the reset is bounded without a clock"
    puts $record "and the test inputs are held by case analysis."
    close $record
    exit [expr {$total_failed ? 1 : 0}]
}

# MEASUREMENT
# Worst slack of the paths that a selection gives in one scene, or "none".
proc worst_slack {scene side args} {
    with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -format slack_only -digits 4 {*}$args]
    set worst none
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match Group* $line] || [string match ---* $line] || [string match "No paths*" $line]} continue
        # A module pin that no leaf cell drives or loads on one side selects nothing.
        if {[string match {\[WARNING STA-3440\]*} $line]} {
            set ::unselected 1
            continue
        }
        if {![regexp {^\S.*\s(-?[0-9.]+)$} $line -> slack]} {
            error "unparsed slack line '$line'"
        }
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc top_ports {patterns} {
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
        foreach port [top_ports [concat $inputs $outputs]] {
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

proc group_slacks {report scene} {
    foreach {group clock inputs outputs} $::groups {
        foreach direction {in out} patterns [list $inputs $outputs] {
            if {![llength $patterns]} continue
            set option [expr {$direction eq "in" ? "-from" : "-to"}]
            set ports [top_ports $patterns]
            puts $report "slack $scene $group $direction [worst_slack $scene max $option $ports] [worst_slack $scene min $option $ports]"
        }
    }
}

# The register that each clock's port budgets count from, with its early and late arrival in each scene.
# TAG names the reading of joint inputs, as for boundary_slacks.
proc reference_lines {report scenes tag} {
    foreach clock {clk ring_clk} {
        set outside [at_mean_arrival $clock]
        if {[set at [lsearch $outside -reference_pin]] < 0} {
            error "the port budgets of $clock have no reference pin"
        }
        set pin [lindex $outside $at+1]
        foreach scene $scenes {
            with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
            if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                error "no rising $clock arrival at [get_full_name $pin] in $scene"
            }
            puts $report "[dict get {together reference apart reference_apart} $tag] $scene $clock [get_full_name $pin] $early $late"
        }
    }
}

# PARTITION BOUNDARY
source [file dirname [info script]]/partition_ports.tcl
source $::env(LAYOUT_HOOKS)

# Paths through the pins of each partition instance in one mode, by port group and direction, setup at
# slow and hold at fast. Pins that a path joins to a port of the top are kept apart, because those paths count from
# the top's reference register, which differs between a flat run and one on the views.
proc boundary_selection {pins direction view} {
    if {$view && $direction eq "in"} {
        return [list -to $pins]
    }
    list -through $pins
}

proc port_selection {direction} {
    if {$direction eq "in"} {
        return [list -from [all_inputs -no_clocks]]
    }
    list -to [all_outputs]
}

# TAG is "together" while the timer counts the inputs of a gate that carry one signal as switching
# together, its default, and "apart" once they are timed one by one; the lines are "boundary" and
# "boundary_apart".
proc boundary_slacks {report mode view tag} {
    set keyword [dict get {together boundary apart boundary_apart} $tag]
    foreach partition $::partitions {
        foreach group $::data_groups {
            set pins {in {} out {}}
            foreach port [group_ports $partition $group] {
                lassign $port name direction
                dict lappend pins [expr {$direction eq "input" ? "in" : "out"}] [get_pins $partition/$name]
            }
            foreach direction {in out} {
                set kinds {register {} port {}}
                foreach pin [dict get $pins $direction] {
                    set selection [concat [port_selection $direction] [boundary_selection $pin $direction $view]]
                    set ::unselected 0
                    set kind [expr {[worst_slack ${mode}_$::setup_corner max {*}$selection] eq "none" ? "register" : "port"}]
                    if {$::unselected} {
                        if {$tag eq "together"} {
                            puts $report "unselected $mode $partition $group $direction [get_full_name $pin]"
                        }
                        continue
                    }
                    dict lappend kinds $kind $pin
                }
                dict for {kind members} $kinds {
                    if {![llength $members]} continue
                    set selection [boundary_selection $members $direction $view]
                    set setup [worst_slack ${mode}_$::setup_corner max {*}$selection]
                    set hold [worst_slack ${mode}_$::hold_corner min {*}$selection]
                    if {$kind eq "port"} {
                        # A pin that carries paths of registers as well would hide them behind the port's.
                        set ported [concat [port_selection $direction] $selection]
                        if {[worst_slack ${mode}_$::setup_corner max {*}$ported] != $setup || [worst_slack ${mode}_$::hold_corner min {*}$ported] != $hold} {
                            error "$mode $partition $group $direction: pins with paths to ports and to registers"
                        }
                    }
                    puts $report "$keyword $mode $partition $group $direction $kind $setup $hold"
                }
            }
        }
    }
}

# FLAT
# Both levels from their routed netlists with sign-off's parasitics.
if {$side eq "flat"} {
    source [file dirname [info script]]/flat_setup.tcl
    check_groups
    set report [open $report_dir/port_slack.rpt w]
    puts $report "Port and boundary slack of raycast_top in [join $modes { and }], flat with [join $partitions {, }] as netlists."
    reference_lines $report $scenes together
    foreach scene $scenes {
        group_slacks $report $scene
    }
    foreach mode $modes {
        boundary_slacks $report $mode 0 together
    }
    joint_inputs apart
    reference_lines $report $scenes apart
    foreach mode $modes {
        boundary_slacks $report $mode 0 apart
    }
    close $report
    exit
}

# TOP VIEW
# A wrapper of one instance of the view's cell, with the ports of the hand-off netlist.
if {$side eq "top"} {
    set corner $::env(VIEW_CORNER)
    set comparison top_$corner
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

    set libs [list $::env(STDCELL_[string toupper $corner]_LIB) $::env(VIEW_LIB)]
    foreach lib $libs {
        read_liberty $lib
    }
    read_verilog $report_dir/raycast_top_view.v
    link_design raycast_top_view
    check_groups

    set ::clock_tree_built 1
    foreach mode $modes {
        set ::MODE $mode
        read_sdc -mode $mode $::env(SDC_FILE)
        define_scene ${mode}_$corner -mode $mode -liberty $libs
    }

    set report [open $report_dir/port_slack.rpt w]
    puts $report "Port-path slack of raycast_top in [join $modes { and }] at $corner, from the view $::env(VIEW_LIB) in a wrapper."
    foreach mode $modes {
        group_slacks $report ${mode}_$corner
    }
    close $report

# PARTITION VIEWS
# The top's routed netlist and sign-off's parasitics of the top, with the four instances read as the
# partition's Liberty views.
} elseif {$side eq "partition"} {
    set comparison [expr {[llength $corners] == 1 ? "partition_$corners" : "partition"}]
    foreach corner $corners {
        set upper [string toupper $corner]
        set libs($corner) [concat $::env(STDCELL_${upper}_LIB) $::env(MACRO_${upper}_LIBS) $::env(VIEW_${upper}_LIB)]
        foreach lib $libs($corner) {
            if {![file exists $lib]} {
                error "no $corner library $lib"
            }
            read_liberty $lib
        }
    }
    set_thread_count $::env(THREADS)
    read_verilog $::env(TOP_NETLIST)
    link_design raycast_top
    foreach partition $partitions {
        if {[get_property [get_cells $partition] ref_name] ne "raycast_partition" || [llength [get_cells -quiet $partition/*]]} {
            error "$partition is not linked to the partition's view"
        }
    }
    check_groups

    # Read once to create the modes and again once the scenes have parasitics, as in the flat run.
    set ::clock_tree_built 0
    foreach mode $modes {
        set ::MODE $mode
        read_sdc -mode $mode $::env(SDC_FILE)
    }
    foreach mode $modes {
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty $libs($corner)
            read_spef -corner ${mode}_$corner $::env(TOP_SPEF_[string toupper $corner])
        }
    }
    set ::clock_tree_built 1
    foreach mode $modes {
        set ::MODE $mode
        read_sdc -mode $mode $::env(SDC_FILE)
    }

    set report [open $report_dir/port_slack.rpt w]
    puts $report "Boundary slack of [join $partitions {, }] in raycast_top in [join $modes { and }], from the views [join [lmap corner $corners {set ::env(VIEW_[string toupper $corner]_LIB)}] { and }]."
    reference_lines $report $scenes together
    foreach mode $modes {
        boundary_slacks $report $mode 1 together
    }
    joint_inputs apart
    reference_lines $report $scenes apart
    foreach mode $modes {
        boundary_slacks $report $mode 1 apart
    }
    close $report
} else {
    error "VIEW_SIDE is $side, not flat, top, partition, corners, record or offset"
}

# COMPARISON
# The top's view is timed from the clock pin, and the flat run from the reference register's arrival,
# so the difference holds that arrival, early or late as each check takes it. A run on the partition's
# views picks its own reference register among the top's flops. The residual takes these arrivals out,
# and is positive where the view is optimistic.
#
# The timer counts the inputs of a gate that carry one signal as switching together. Flat, it sees that
# the four instances' outputs of one register each (map_write_ready) carry one signal where the top's
# logic gathers them, and slows that gate; on the views it cannot, since a view holds arcs and no
# registers. The partition's residual is therefore judged with the inputs timed apart on both sides, and
# the joint-input share, what joint inputs cost flat beyond what they cost on the views, is bounded on
# its own.
proc report_lines {path} {
    set in [open $path]
    set lines {}
    foreach line [split [read $in] "\n"] {
        if {[lindex $line 0] in {slack reference boundary reference_apart boundary_apart}} {
            lappend lines $line
        }
    }
    close $in
    return $lines
}

# {slacks references slacks_apart references_apart} of one report: slacks by row key as {setup hold},
# references by scene and clock as {early late}; the last two with the inputs of a gate timed apart.
proc read_report {path} {
    set readings {together {slacks {} references {}} apart {slacks {} references {}}}
    foreach line [report_lines $path] {
        set keyword [lindex $line 0]
        set reading [expr {[string match *_apart $keyword] ? "apart" : "together"}]
        switch $keyword {
            reference - reference_apart {
                lassign $line - scene clock pin early late
                dict set readings $reading references "$scene $clock" [list $early $late]
            }
            slack {
                lassign $line - scene group direction setup hold
                dict set readings $reading slacks "$scene $group $direction" [list $setup $hold]
            }
            boundary - boundary_apart {
                lassign $line - mode partition group direction kind setup hold
                dict set readings $reading slacks "$mode $partition $group $direction $kind" [list $setup $hold]
            }
        }
    }
    list [dict get $readings together slacks] [dict get $readings together references] \
        [dict get $readings apart slacks] [dict get $readings apart references]
}

# The part of a slack that the reference register's arrival gives: its late arrival counts against input
# setup and output hold, its early one for input hold and output setup.
proc reference_term {references scene clock direction check} {
    if {![dict exists $references "$scene $clock"]} {
        return 0.0
    }
    lassign [dict get $references "$scene $clock"] early late
    if {($direction eq "in") == ($check eq "setup")} {
        return [expr {-$late}]
    }
    return $early
}

lassign [read_report $::env(FLAT_REPORT)] flat flat_references flat_apart flat_apart_references
lassign [read_report $report_dir/port_slack.rpt] view view_references view_apart view_apart_references
if {![dict size $view]} {
    error "no slacks in $report_dir/port_slack.rpt"
}
if {[string match partition* $comparison] && ![dict size $view_apart]} {
    error "no slacks with the inputs timed apart in $report_dir/port_slack.rpt"
}

set clocks {}
foreach {group clock inputs outputs} $groups {
    dict set clocks $group $clock
}
set report [open $report_dir/port_slack.rpt a]
set residuals [open $report_dir/residuals.txt w]
puts $report ""
set row_format "%-40s %-6s %9s %9s %11s %9s %s %s"
puts $report [format $row_format row check flat view difference residual bound "joint share"]
set failed 0
set compared 0
dict for {key slacks} $view {
    if {![dict exists $flat $key]} {
        error "the flat report has no row $key"
    }
    if {[string match partition* $comparison]} {
        lassign $key mode partition group direction kind
        set clock [expr {$kind eq "port" ? "clk" : "-"}]
        set checks [list setup ${mode}_$setup_corner partition_$setup_corner hold ${mode}_$hold_corner partition_$hold_corner]
    } else {
        lassign $key scene group direction
        set mode [lindex [split $scene _] 0]
        set clock [dict get $clocks $group]
        set checks {}
        foreach check [dict keys [dict get $bounds $comparison]] {
            lappend checks $check $scene $comparison
        }
    }
    foreach {check scene bound_name} $checks {
        set index [expr {$check eq "setup" ? 0 : 1}]
        set view_slack [lindex $slacks $index]
        set flat_slack [lindex [dict get $flat $key] $index]
        set name "$key $check"
        set row [lrange $key 1 end]
        if {$view_slack eq "none" && $flat_slack eq "none"} {
            puts $report [format $row_format $key $check none none - - - -]
            continue
        }
        if {$view_slack eq "none" || $flat_slack eq "none"} {
            puts $report [format $row_format $key $check $flat_slack $view_slack - - - -]
            puts $report "check $name fail: paths on one side only"
            puts $residuals [list $bound_name $mode $row $check $flat_slack $view_slack - fail -]
            incr failed
            continue
        }
        set difference [expr {$view_slack - $flat_slack}]
        if {$clock eq "-" && ![string match partition* $comparison]} {
            puts $report [format $row_format $key $check [format %.3f $flat_slack] [format %.3f $view_slack] [format %.3f $difference] - - -]
            continue
        }
        set reference_shift [expr {[reference_term $view_references $scene $clock $direction $check] \
            - [reference_term $flat_references $scene $clock $direction $check]}]
        set share -
        set share_failed 0
        if {[string match partition* $comparison]} {
            # Judged with the inputs timed apart on both sides; the share is what joint inputs take from
            # the flat slack beyond what they take from the view's.
            foreach {side readings} [list flat $flat_apart view $view_apart] {
                if {![dict exists $readings $key]} {
                    error "the $side report has no row $key with the inputs timed apart"
                }
                set ${side}_apart_slack [lindex [dict get $readings $key] $index]
            }
            if {$flat_apart_slack eq "none" || $view_apart_slack eq "none"} {
                error "$name: no path with the inputs timed apart"
            }
            set apart_shift [expr {[reference_term $view_apart_references $scene $clock $direction $check] \
                - [reference_term $flat_apart_references $scene $clock $direction $check]}]
            set residual [expr {$view_apart_slack - $flat_apart_slack - $apart_shift}]
            set share [expr {($view_slack - $flat_slack - $reference_shift) - $residual}]
            set share_failed [expr {$share > $joint_share_bound}]
            set share [format %.3f $share]
        } else {
            set residual [expr {$difference - $reference_shift}]
        }
        lassign [dict get $bounds $bound_name $check] optimistic pessimistic
        puts $report [format $row_format $key $check [format %.3f $flat_slack] [format %.3f $view_slack] \
            [format %.3f $difference] [format %.3f $residual] "-$pessimistic +$optimistic" $share]
        incr compared
        set verdict pass
        if {$residual > $optimistic || $residual < -$pessimistic} {
            puts $report [format "check %s fail: residual %.3f outside -%s to +%s" $name $residual $pessimistic $optimistic]
            set verdict fail
            incr failed
        }
        if {$share_failed} {
            puts $report [format "check %s fail: joint-input share %s above +%s" $name $share $joint_share_bound]
            if {$verdict eq "pass"} {
                incr failed
            }
            set verdict fail
        }
        puts $residuals [list $bound_name $mode $row $check $flat_slack $view_slack [format %.3f $residual] $verdict $share]
    }
}
puts $report "view check $comparison: $compared compared, $failed failed"
close $report
close $residuals
exit [expr {$failed ? 1 : 0}]
