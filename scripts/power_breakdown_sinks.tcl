source [file dirname [info script]]/partition_ports.tcl
set level $::env(LEVEL)

proc need_file {path what} {
    if {$path eq "" || ![file exists $path]} {
        error "no $what ($path)"
    }
}

# LIBRARIES
foreach lib $::env(POWER_LIBS) {
    need_file $lib "library"
    read_liberty $lib
}
set_thread_count $::env(THREADS)

# NETLIST AND CONSTRAINTS
# The clocks are ideal here, since only their sinks are wanted.
need_file $::env(POWER_NETLIST) "netlist"
read_verilog $::env(POWER_NETLIST)
link_design $level
need_file $::env(SDC_FILE) "constraints"
set ::MODE func
set ::clock_tree_built 0
read_sdc -mode func $::env(SDC_FILE)
set_mode func

# SINKS
set ring_names {}
if {$level eq "raycast_top"} {
    set ring_names [lmap pin [all_registers -clock ring_clk -clock_pins -edge_triggered] { get_full_name $pin }]
}
set flops {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set master [get_property [$pin instance] ref_name]
    if {[string match *lgcp* $master] || [string match RM_IHPSG13_* $master] || $master eq "raycast_partition"} continue
    dict set flops [get_full_name $pin] $pin
}
set srams {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name =~ *_CLK"] {
    if {[string match *BIST* [get_name $pin]]} continue
    dict set srams [get_full_name $pin] $pin
}
set partition_pins {}
foreach cell [get_cells -quiet -filter "ref_name == raycast_partition" *] {
    dict set partition_pins [get_full_name $cell] [get_pins -of_objects $cell -filter "name == clk"]
}

# SINK GROUPS
# The rules of scripts/clock_latency.tcl, on the level alone, where a partition instance of the top is a
# sink of its own. Each sink joins the first group that claims it.
set groups {}
set group_clock {}
proc claim {group clock pins} {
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
    dict for {partition pin} $partition_pins {
        dict set groups "$partition clock pin" $pin
        dict set group_clock "$partition clock pin" clk
    }
    foreach name [lsort [dict keys $srams]] {
        claim $name clk [dict get $srams $name]
    }

    # Stream port registers are the flops that the load and weight ports reach through gates alone.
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

# LIST
set list [open $::env(SINK_LIST) w]
dict for {group pins} $groups {
    foreach pin $pins {
        puts $list [join [list sink $group [dict get $group_clock $group] [string map {\\ {}} [get_full_name $pin]]] \t]
    }
}
close $list
