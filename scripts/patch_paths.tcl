source flow/top/scenes.tcl
source flow/top/reports.tcl
set ::clock_tree_built 1
read_modes
extract_routed_wires

# PATCHED PATHS
# Setup at slow and hold at fast into each pin that release 1.5's patch wired, in the mode that times it.
set report [open $::env(PATCH_REPORT) w]
foreach {pin mode} {
    spare_15_flop/D func
    spare_15_flop/RESET_B func
    u_ring_node.response_data\[7\]$_DFF_P_/D func
    spare_15_flop/SCD shift
    u_scorer.outstanding\[8\]$_DFF_PP0_/SCD shift
} {
    set pins [get_pins $pin]
    if {[llength $pins] != 1} {
        error "patch paths: no pin $pin"
    }
    foreach {kind corner} {max slow min fast} {
        set paths [find_timing_paths -to $pins -path_delay $kind -scenes ${mode}_$corner]
        if {![llength $paths]} {
            error "patch paths: no $kind path to $pin in ${mode}_$corner"
        }
        set path [lindex $paths 0]
        puts $report [format "%-44s %-5s %-11s %8.3f ns from %s" $pin [dict get {max setup min hold} $kind] ${mode}_$corner \
            [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
}
close $report
