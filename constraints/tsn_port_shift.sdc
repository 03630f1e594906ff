# CLOCK
# In shift the partition's clock is its group's clock, one pulse in four of
# the core clock, high for half a core cycle.
create_clock -name clk -period 3200 -waveform {0 400} [get_ports clk]
set_clock_uncertainty -setup 24 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST PINS
# Shift mode: test mode on, which stops the SRAM clocks.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] tsn_port_ports.sdc]

# SCAN PORTS
set_input_delay {*}$outside -max 1700 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 1700 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
