source [file dirname [info script]]/views.tcl
read_db $::env(STAGE_INPUT)

# The views are written from the constraints without their port drivers, since a timing model
# otherwise counts the clock port's driver into every arc.
set sdc_in [open $::env(SDC_FILE)]
set lines [split [read $sdc_in] "\n"]
close $sdc_in
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}]
if {[llength $kept] == [llength $lines]} {
    error "no set_driving_cell found in $::env(SDC_FILE)"
}
set view_sdc $::env(STAGE_DIR)/views_$corner.sdc
set sdc_out [open $view_sdc w]
puts $sdc_out [join $kept "\n"]
close $sdc_out

# TIMING VIEW
set ::clock_tree_built 1
set MODE func
read_sdc $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
} else {
    extract_routed_wires
}
write_timing_model -library_name raycast_top_$corner $::env(STAGE_DIR)/raycast_top_$corner.lib
if {$corner ne "slow"} {
    exit
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/raycast_top.lef
set in [open $::env(STAGE_DIR)/raycast_top.lef]
set pin ""
set bare {}
foreach line [split [read $in] "\n"] {
    if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
        set signal 0
        set stated 0
    } elseif {[regexp {^\s+USE SIGNAL} $line]} {
        set signal 1
    } elseif {[regexp {^\s+ANTENNA(GATE|DIFF)AREA} $line]} {
        set stated 1
    } elseif {$pin ne "" && [string trim $line] eq "END $pin"} {
        if {$signal && !$stated} {
            lappend bare $pin
        }
        set pin ""
    }
}
close $in
if {[llength $bare]} {
    error "the abstract states no antenna area on [llength $bare] signal pins: [lrange $bare 0 9]"
}
