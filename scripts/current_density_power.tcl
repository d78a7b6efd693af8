proc need_file {path what} {
    if {$path eq "" || ![file exists $path]} {
        error "no $what ($path)"
    }
}

# LIBRARIES
# Typical corner, as sign-off's power and drop analysis use.
foreach lib [concat $::env(STDCELL_TYP_LIB) $::env(MACRO_TYP_LIBS)] {
    need_file $lib "typical library"
    read_liberty $lib
}
set_thread_count $::env(THREADS)

# NETLIST AND PARASITICS
# Sign-off's netlist of the layout, whose net names its extraction uses.
need_file $::env(POWER_NETLIST) "netlist"
read_verilog $::env(POWER_NETLIST)
link_design $::env(LEVEL)
set ::MODE func
need_file $::env(SDC_FILE) "constraints"
read_sdc $::env(SDC_FILE)
need_file $::env(POWER_SPEF) "typical parasitics"
read_spef $::env(POWER_SPEF)

# ACTIVITY
# Every net but the clocks toggles at the given rate, and every clock runs, gated ones included.
set activity $::env(TOGGLE_RATE)
set_power_activity -global -activity $activity -duty 0.5
set_power_activity -input -activity $activity -duty 0.5
with_output_to_variable table {report_power -digits 6}
puts $table

set total_watts ""
foreach line [split $table "\n"] {
    if {[regexp {^\s*Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
        set total_watts $total
    }
}
if {$total_watts eq "" || ![string is double -strict $total_watts]} {
    error "report_power gave no total"
}

set report [open $::env(POWER_REPORT) w]
puts $report [format "power %s toggle_rate %s total_mw %.4f" $::env(LEVEL) $activity [expr {$total_watts * 1000.0}]]
close $report
