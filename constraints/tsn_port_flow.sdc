# CLOCK
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 24 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source [file join [file dirname [info script]] tsn_port_ports.sdc]

# TEST PINS
# No case analysis on test_mode and scan_en here, so that every register is
# clocked through the clock gates and repaired for both modes. test_mode
# changes only while both resets are asserted, and scan_en only between shift
# and capture with a whole shift period (3.2 ns) to settle, so both are bounded
# instead of timed. The partition takes half of that period and the top's
# distribution the other half.
set_input_delay {*}$outside -max 0 [get_ports {test_mode scan_en}]
set_max_delay 1600 -ignore_clock_latency -from [get_ports {test_mode scan_en}]
set_false_path -hold -from [get_ports {test_mode scan_en}]

# SCAN PORTS
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
