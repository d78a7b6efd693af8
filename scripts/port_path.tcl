# The partition's paths through one port, setup at slow and hold at fast, from the routed netlist and
# sign-off's parasitics: the port buffer, its load and slew, and the delay of the hold cells on the path.
source [file dirname [info script]]/flat_setup.tcl
set report_dir $::env(REPORT_DIR)
set port $::env(PORT_NAME)
if {[get_ports -quiet $port] eq ""} {
    error "no port $port"
}
set out [open $report_dir/port_path.rpt w]
foreach {scene side} {func_slow max func_fast min} {
    set hold_delay 0.0
    set hold_cells 0
    set buffer none
    with_output_to_variable text {report_checks -path_delay $side -scenes $scene -through [get_ports $port] -fields {slew cap} -digits 3}
    puts $out "== $scene $side through $port"
    puts $out $text
    # Port buffer and hold cells from the report's data lines.
    set last 0.0
    foreach line [split $text "\n"] {
        if {[regexp {^\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+[v^]\s+(\S+)/X\s+\((\S+)\)} $line -> cap slew delay time inst cell]} {
            if {[regexp {^hold[0-9]+$} $inst]} {
                set hold_delay [expr {$hold_delay + $delay}]
                incr hold_cells
            } elseif {[regexp {^input[0-9]+$} $inst]} {
                set buffer "$inst $cell, [format %.1f [expr {$cap * 1000}]] fF, slew $slew ns, delay $delay ns"
            }
        }
    }
    if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
        error "no $side path through $port in $scene"
    }
    puts $out [format "summary %s %s slack %s, port buffer %s, %d hold cells %.3f ns" $scene $side $slack $buffer $hold_cells $hold_delay]
}
close $out
