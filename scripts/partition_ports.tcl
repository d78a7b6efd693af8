# PORT GROUPS
# The partition's ports by group, as its constraints and the interface note name them. clk, scan_en and
# test_mode belong to no group.
set port_groups {dispatch {dispatch_*} result {result_*} map_write {map_write_*} scan {scan_in* scan_out*} rst_n {rst_n}}
set data_groups {dispatch result map_write scan}

# Ports of one group, as {name direction} pairs. PARTITION is an instance of the top, or empty when the
# partition is timed alone.
proc group_ports {partition group} {
    set found {}
    foreach pattern [dict get $::port_groups $group] {
        if {$partition eq ""} {
            set objects [get_ports -quiet $pattern]
        } else {
            set objects [get_pins -quiet $partition/$pattern]
        }
        foreach object $objects {
            lappend found [list [get_name $object] [get_property $object direction]]
        }
    }
    if {![llength $found]} {
        error "no ports of the group $group on '$partition'"
    }
    return $found
}

# The cells next to the edge, on the partition's side: the loads of an input, or the one driver of an
# output. Arrival and required times are read there, so the wire across the edge counts to the top.
proc edge_pins {partition name direction} {
    set net [get_nets -quiet [string trimleft $partition/$name /]]
    if {$net eq ""} {
        error "no net inside '$partition' for the port $name"
    }
    set loads {}
    set drivers {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input"} {
            lappend loads $pin
        } else {
            lappend drivers $pin
        }
    }
    if {$direction eq "input"} {
        set pins $loads
    } else {
        set pins $drivers
        # A port net that also feeds cells inside would mix their required times into the top's.
        if {[llength $drivers] != 1 || [llength $loads]} {
            error "the output $partition/$name has [llength $drivers] drivers and [llength $loads] loads inside"
        }
    }
    if {![llength $pins]} {
        error "no cells inside '$partition' on the port $name"
    }
    return $pins
}

# PORT REGISTERS
# Flops that an input reaches, or that feed an output, through gates alone, in the functional mode. The
# reset's flops are left out, because rst_n carries no data.
proc port_registers {partition} {
    set_mode func
    set registers {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set master [get_property [$pin instance] ref_name]
        if {[string match *lgcp* $master] || [string match RM_IHPSG13_* $master]} continue
        dict set registers [get_full_name [$pin instance]] $pin
    }
    set found {}
    foreach group $::data_groups {
        foreach port [group_ports $partition $group] {
            lassign $port name direction
            set pins [edge_pins $partition $name $direction]
            if {$direction eq "input"} {
                set ends [get_fanout -from $pins -endpoints_only -flat]
            } else {
                set ends [get_fanin -to $pins -startpoints_only -flat]
            }
            foreach end $ends {
                set cell [get_full_name [$end instance]]
                if {[dict exists $registers $cell]} {
                    dict set found $cell [dict get $registers $cell]
                }
            }
        }
    }
    if {![dict size $found]} {
        error "no port registers in '$partition'"
    }
    dict values $found
}

# CLOCK ARRIVAL
# The rising edge's arrival at a sink, midway between early and late, so that the derates do not count.
proc clock_arrival {pin scene clock} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin] in $scene"
    }
    expr {($early + $late) / 2}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
