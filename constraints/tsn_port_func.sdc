# CLOCK
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 24 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST PINS
# Functional mode: test mode off and the scan enable low.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: the scan flops take their functional input.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tsn_port_ports.sdc]

# SCAN PORTS
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
