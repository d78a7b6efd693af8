if {![info exists ::MODE]} {
    set ::MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
}
if {$::MODE ni {func shift}} {
    error "raycast_top.sdc: MODE is $::MODE, not func or shift"
}

# CLOCKS
# Scan shift runs clk at the ring's 25 MHz.
set core_period [dict get {func 8.47 shift 40.0} $::MODE]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODES
if {$::MODE eq "func"} {
    # Both test ports are held low in functional operation. The shift paths are timed, and get their
    # hold repair, in the shift mode.
    set_case_analysis 0 [get_ports scan_en]
    # See the case analysis above.
    set_case_analysis 0 [get_ports test_mode]
} else {
    # Shift mode holds the chains in shift, with every clock gate open and the internal resets off.
    set_case_analysis 1 [get_ports scan_en]
    # See the case analysis above.
    set_case_analysis 1 [get_ports test_mode]
}

# PORT DRIVERS AND LOADS
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers, which stands for the fabric's
# matched tree.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# LOAD AND WEIGHT STREAMS
set stream_inputs [get_ports {load_valid load_type[*] load_data[*] weight_ready}]
set stream_outputs [get_ports {load_ready weight_valid weight_data[*]}]
set_input_delay {*}$core_outside -max 3.8 $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max 3.4 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# REGISTER RING
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# SCAN CHAINS
# Chains 0 to 4 shift on clk and chain 5 on ring_clk. In shift each side of a scan port gets half the
# 40 ns period. In functional operation the ports carry nothing, and keep the streams' budgets.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set ring_scan_input [get_ports {scan_in[5]}]
set ring_scan_output [get_ports {scan_out[5]}]
set scan_input_delay [dict get {func 3.8 shift 20.0} $::MODE]
set scan_output_delay [dict get {func 3.4 shift 20.0} $::MODE]
set_input_delay {*}$core_outside -max $scan_input_delay $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_output_delay $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 20.0 $ring_scan_input
set_input_delay {*}$ring_outside -min 0.0 $ring_scan_input
set_output_delay {*}$ring_outside -max 20.0 $ring_scan_output
set_output_delay {*}$ring_outside -min 0.0 $ring_scan_output

# RESETS
# rst_n and ring_rst_n are asserted asynchronously and released through a reset synchronizer in their own
# domain, so each gets a bound on its wire and buffer delay instead of a cycle.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# See above: an asynchronous assertion has no removal or hold check, which the synchronizers cover.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Every crossing ends in a two-flop synchronizer or in data that the
# request/acknowledge handshake holds for several cycles of the receiving clock, so each direction gets a
# bound of one core period less margin instead of a timed relation.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# See above: asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# See above, for the ring-to-core direction.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# See above: asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
