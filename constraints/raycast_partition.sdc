if {![info exists MODE]} {
    set MODE $::env(MODE)
}
if {$MODE ni {func shift}} {
    error "MODE is $MODE, not func or shift"
}

# CLK
# Scan shift runs at the ring's 25 MHz.
set clock_period [dict get {func 8.47 shift 40.0} $MODE]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODES
if {$MODE eq "func"} {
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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# PORT BUDGETS
# Both sides of every port but scan are registered, so each side gets half the period (4.24 ns in func, 20 ns in
# shift), counted from the mean clock arrival at the port registers here.
# The min budgets are the earliest outside arrival (inputs) and the hold that the outside needs past the
# pin (outputs), measured flat across both levels at fast and slow from the mean clock arrival at the
# port registers here, less 5 % of that arrival for OCV and 0.1 ns of margin (make hold-budgets). The
# result outputs are set at slow, where the scorer's result buffers are clocked up to about 0.4 ns after
# this level's port registers. Each value is 0.1 ns under the least derived one, for the trees of a new
# layout.
set port_max_delay [expr {$clock_period / 2}]
set input_min_delay -0.1
set output_min_delay -0.15
set result_output_min_delay -0.55
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc port_budget {inputs outputs {output_min ""}} {
    global outside port_max_delay input_min_delay output_min_delay
    if {$output_min eq ""} {
        set output_min $output_min_delay
    }
    set_input_delay {*}$outside -max $port_max_delay [get_ports $inputs]
    set_input_delay {*}$outside -min $input_min_delay [get_ports $inputs]
    set_output_delay {*}$outside -max $port_max_delay [get_ports $outputs]
    set_output_delay {*}$outside -min $output_min [get_ports $outputs]
}

# DISPATCH
port_budget {dispatch_valid dispatch_data[*]} dispatch_ready

# RESULT
port_budget result_ready {result_valid result_data[*]} $result_output_min_delay

# MAP WRITE
port_budget {map_write_valid map_write_data[*]} map_write_ready

# SCAN CHAINS
# The top's side of a scan port is not registered: it is the top's own port budget (3.8 ns in and
# 3.4 ns out in func, 20 ns either way in shift) plus the channel between the top's port and this
# level's pin, which took up to 1.47 ns in the four placements of release 1.3 (an east partition's
# scan_out to the west edge). The outside gets both, with 1.6 ns for the channel, and the inside the rest
# of the period.
set scan_channel 1.6
set scan_budget [dict get {func {3.8 3.4} shift {20.0 20.0}} $MODE]
set_input_delay {*}$outside -max [expr {[lindex $scan_budget 0] + $scan_channel}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $input_min_delay [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {[lindex $scan_budget 1] + $scan_channel}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min_delay [get_ports {scan_out[*]}]

# RESET
# rst_n comes from the top's reset synchronizer, whose clock has no fixed phase to this level's tree
# until both levels are timed flat, so it is taken as an asynchronous input. Its wire and buffer delay
# is bounded under one period, so that every flop here leaves reset in the same cycle.
set_input_delay -clock clk 0.0 [get_ports rst_n]
# Removal is not checked, because the release comes two cycles after the synchronizer's input rises and
# the first cycle after it carries no transfer (ready and valid outputs stay low).
set_false_path -hold -from [get_ports rst_n]
# The bound on the reset tree, as above.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
