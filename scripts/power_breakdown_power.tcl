proc need_file {path what} {
    if {$path eq "" || ![file exists $path]} {
        error "no $what ($path)"
    }
}

# LIBRARIES AND LAYOUT
foreach lib $::env(POWER_LIBS) {
    need_file $lib "library"
    read_liberty $lib
}
need_file $::env(POWER_ODB) "layout"
read_db $::env(POWER_ODB)
need_file $::env(POWER_SPEF) "typical parasitics"
read_spef $::env(POWER_SPEF)

# LOADS AND ACTIVITY
# The activity file keeps its values in an array of sign-off's namespace and applies them per pin.
set_cmd_units -time ns -capacitance pF -resistance kOhm
need_file $::env(POWER_PORTS) "port loads"
source $::env(POWER_PORTS)
need_file $::env(POWER_ACTIVITY) "activity"
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# INSTANCE TABLE
set table [open $::env(POWER_TABLE).new w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
set count 0
foreach inst [sta::network_leaf_instances] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
    incr count
}
close $table
file rename -force $::env(POWER_TABLE).new $::env(POWER_TABLE)
puts "instances $count"
