source flow/top/scenes.tcl
source flow/top/reports.tcl
set ::clock_tree_built 1
read_modes
source flow/cut_resistance.tcl
kit_cut_resistances
extract_routed_wires

# PATCHED PATHS
# Setup at slow and hold at fast into each pin that release 1.5's patch wired, in the mode that times it.
# The flag is the one spare flop that drives a load, and the chain goes on at the register whose scan
# input it drives.
set block [ord::get_db_block]
set flags {}
foreach inst [$block getInsts] {
    if {![string match spare_*_flop [$inst getName]]} continue
    set net [[$inst findITerm Q] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        lappend flags $inst
    }
}
if {[llength $flags] != 1} {
    error "patch paths: [llength $flags] spare flops drive a load, not one"
}
set flag [lindex $flags 0]
set following {}
foreach iterm [[[$flag findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend following [$iterm getInst]
    }
}
if {[llength $following] != 1} {
    error "patch paths: the flag drives [llength $following] scan inputs, not one"
}
set flag_name [$flag getName]
set checked [list \
    $flag_name/D func -to \
    $flag_name/RESET_B func -to \
    {u_ring_node.response_data\[7\]$_DFF_P_/D} func -to \
    $flag_name/SCD shift -to \
    [[lindex $following 0] getName]/SCD shift -to]

# A spare buffer that the patch used for fanout carries a load of the start, whose paths through
# that pin count too, for setup only, since the buffer can only add delay to them.
foreach inst [$block getInsts] {
    if {![string match spare_*_buf0 [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match spare_* [$load getName]]} continue
        lappend checked [$load getName]/[[$iterm getMTerm] getName] func -through
    }
}

set report [open $::env(PATCH_REPORT) w]
foreach {pin mode side} $checked {
    set pins [get_pins $pin]
    if {[llength $pins] != 1} {
        error "patch paths: no pin $pin"
    }
    foreach {kind corner} [expr {$side eq "-to" ? {max slow min fast} : {max slow}}] {
        set paths [find_timing_paths $side $pins -path_delay $kind -scenes ${mode}_$corner]
        if {![llength $paths]} {
            error "patch paths: no $kind path to $pin in ${mode}_$corner"
        }
        set path [lindex $paths 0]
        puts $report [format "%-44s %-5s %-11s %8.3f ns from %s" $pin [dict get {max setup min hold} $kind] ${mode}_$corner \
            [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
}
close $report
