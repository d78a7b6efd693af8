read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# One corner a session, as sign-off reads the SDC.
set corner $::env(CORNER)
set corner_upper [string toupper $corner]
foreach lib [concat $::env(STDCELL_${corner_upper}_LIB) $::env(MACRO_${corner_upper}_LIBS)] {
    read_liberty $lib
}
set_thread_count $::env(THREADS)

# HAND-OFF NETLIST AND PARASITICS
# The netlist and the SPEF that the hand-off gives, linked as an integrator would link them. Every
# loaded driver must find its parasitics in the SPEF.
set level $::env(LEVEL)
read_verilog $::env(NETLIST_FILE)
link_design $level
read_spef $::env(SPEF_FILE)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) partially unannotated} $annotation -> partial]} {
    error "unparsed parasitic annotation report: [string trim $annotation]"
}
set bare {}
foreach line [split $annotation "\n"] {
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
if {[llength $bare] || $partial} {
    error "[llength $bare] loaded drivers without parasitics and $partial in part, such as [lrange $bare 0 2]: the SPEF does not fit the netlist"
}

set mode $::env(MODE)
set side $::env(SDC_SIDE)
set table_dir $::env(TABLE_DIR)
file mkdir $table_dir

# CONSTRAINTS
# The level's own SDC needs the tree marked as built, or its budgets count from the clock pin.
if {$side eq "level"} {
    set ::clock_tree_built 1
    set ::MODE $mode
} elseif {$side ne "handoff"} {
    error "SDC_SIDE is $side, not level or handoff"
}
read_sdc $::env(SDC_FILE)

# RESOLVED TERMS
# The session writes back what it resolved, so that a reference pin, clock or driver cell that did not
# resolve at this corner drops out of the table. The written file is then run in an interpreter of its
# own, in which only the port commands keep their arguments.
set resolved $table_dir/${side}_resolved.sdc
write_sdc -digits 4 $resolved

set terms {}

# {flags options positional} of one command, with each option's value.
proc split_words {command words valued flagged} {
    set flags {}
    set options {}
    set positional {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word in $valued} {
            dict set options $word [lindex $words [incr index]]
        } elseif {$word in $flagged} {
            lappend flags $word
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            error "unparsed option $word of $command: $words"
        } else {
            lappend positional $word
        }
    }
    list $flags $options $positional
}

proc record_delay {direction args} {
    global terms
    lassign [split_words set_${direction}_delay $args {-clock -reference_pin} \
        {-min -max -rise -fall -clock_fall -add_delay}] flags options positional
    if {[llength $positional] != 2} {
        error "unparsed set_${direction}_delay: $args"
    }
    lassign $positional delay ports
    set sides [lmap flag {-min -max} { expr {$flag in $flags ? [string range $flag 1 end] : [continue]} }]
    set edges [lmap flag {-rise -fall} { expr {$flag in $flags ? [string range $flag 1 end] : [continue]} }]
    if {![llength $sides]} {
        set sides {min max}
    }
    if {![llength $edges]} {
        set edges {rise fall}
    }
    set clock [expr {[dict exists $options -clock] ? [dict get $options -clock] : "none"}]
    set reference [expr {[dict exists $options -reference_pin] ? [dict get $options -reference_pin] : "none"}]
    set clock_edge [expr {"-clock_fall" in $flags ? "fall" : "rise"}]
    foreach port $ports {
        foreach delay_side $sides {
            foreach edge $edges {
                lappend terms [list delay $port $direction $delay_side $edge $clock $clock_edge $reference \
                    [format %.4f $delay]]
            }
        }
    }
}

proc record_driver {args} {
    global terms
    lassign [split_words set_driving_cell $args \
        {-lib_cell -library -pin -from_pin -input_transition_rise -input_transition_fall -multiply_by} \
        {-min -max -rise -fall -dont_scale -no_design_rule}] flags options positional
    if {[llength $positional] != 1 || ![dict exists $options -lib_cell]} {
        error "unparsed set_driving_cell: $args"
    }
    # A library, where one is named, has resolved in this session of one corner, so only the cell counts.
    foreach port [lindex $positional 0] {
        lappend terms [list driver $port [dict get $options -lib_cell] [dict get $options -pin] {*}$flags]
    }
}

proc record_load {args} {
    global terms
    lassign [split_words set_load $args {} {-min -max -rise -fall -pin_load -wire_load -subtract_pin_load}] \
        flags options positional
    if {[llength $positional] != 2} {
        error "unparsed set_load: $args"
    }
    lassign $positional load ports
    foreach port $ports {
        lappend terms [list load $port [format %.4f $load] {*}$flags]
    }
}

set reader [interp create -safe]
$reader eval {
    proc unknown {args} { return "" }
}
foreach command {get_ports get_pins get_clocks} {
    interp alias $reader $command {} lindex
}
interp alias $reader set_input_delay {} record_delay input
interp alias $reader set_output_delay {} record_delay output
interp alias $reader set_driving_cell {} record_driver
interp alias $reader set_load {} record_load
set handle [open $resolved]
$reader eval [read $handle]
close $handle
interp delete $reader

# PORT SLEWS
# The slew that each input's driver gives at its port, so that a driver which did not resolve shows in
# timing too.
foreach port [lsort [lmap input [all_inputs] { get_full_name $input }]] {
    set slews {}
    foreach property {slew_min slew_max} {
        set slew [get_property [get_ports $port] $property]
        lappend slews [expr {[string is double -strict $slew] ? [format %.4f $slew] : "none"}]
    }
    lappend terms [list slew $port {*}$slews]
}

set table $table_dir/$side.txt
set handle [open $table w]
puts $handle [join [lsort -unique $terms] "\n"]
close $handle

# REFERENCE GAPS
# Each reference pin's clock arrival, midway between early and late, less the mean of its clock at this
# corner, for the report.
if {$side eq "level"} {
    set references {}
    foreach term [lsearch -all -inline -index 0 $terms delay] {
        if {[lindex $term 7] ne "none"} {
            dict set references [lindex $term 7] [lindex $term 5]
        }
    }
    set gaps {}
    dict for {pin clock} $references {
        with_output_to_variable text {report_arrival -digits 6 [get_pins $pin]}
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
            error "no rising arrival of $clock at $pin: [string trim $text]"
        }
        set gap [expr {(($early + $late) / 2 - [mean_clock_arrival $clock]) * 1000}]
        lappend gaps "$pin [format %+.2f $gap] ps from the mean of $clock"
    }
    set handle [open $table_dir/gaps.txt w]
    puts $handle [join $gaps "\n"]
    close $handle
    exit
}

# COMPARISON
set handle [open $table_dir/level.txt]
set level_terms [split [string trim [read $handle]] "\n"]
close $handle
set handoff_terms [lsort -unique $terms]

set budgets [lsearch -all -inline -index 0 $level_terms delay]
set referenced [lmap term $budgets { expr {[lindex $term 7] eq "none" ? [continue] : $term} }]
set problems {}
if {![llength $referenced]} {
    lappend problems "no port delay of the level's SDC counts from a reference pin"
}
set missing [lmap term $level_terms { expr {$term in $handoff_terms ? [continue] : $term} }]
set extra [lmap term $handoff_terms { expr {$term in $level_terms ? [continue] : $term} }]
if {[llength $missing] || [llength $extra]} {
    lappend problems "[llength $missing] terms of the level's SDC differ or are missing, and [llength $extra] of the hand-off's"
}

set drivers [llength [lsearch -all -index 0 $level_terms driver]]
set handle [open $table_dir/gaps.txt]
set gaps [split [string trim [read $handle]] "\n"]
close $handle
set summary "[llength $budgets] port delay terms, [llength $referenced] of them from [join $gaps {, }]; $drivers drivers"
set check "check $level $mode $corner"
set report [open $table_dir/check.rpt w]
if {[llength $problems]} {
    puts $report "$check fail: [join $problems {; }]"
    foreach term [lrange $missing 0 4] {
        puts $report "  level:   $term"
    }
    foreach term [lrange $extra 0 4] {
        puts $report "  handoff: $term"
    }
} else {
    puts $report "$check pass: $summary"
}
close $report
exit [expr {[llength $problems] ? 1 : 0}]
