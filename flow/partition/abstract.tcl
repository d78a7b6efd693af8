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

set MODE func
read_sdc $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name raycast_partition_$corner $::env(STAGE_DIR)/raycast_partition_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/raycast_partition.lef
}
