# CLOCKS
create_clock -name clk_core -period 800 [get_ports clk_core]
create_clock -name clk_apb -period 10000 [get_ports clk_apb]
set_clock_uncertainty -setup 24 [get_clocks {clk_core clk_apb}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_apb}]

# TEST PINS
# Functional mode: test mode off, so every group gate passes every pulse and
# the APB registers run on clk_apb.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: the scan flops take their functional input.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tropicbird_tsn_ports.sdc]

# SCAN PORTS
# Outside shift the scan ports carry nothing. They are timed at the core clock
# with 10 ps outside, the least share that sign-off accepts.
set_input_delay {*}$core_outside -max 10 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
# scan_en is held at 0 in this mode, so every scan flop, the partitions'
# included, takes its functional input and no chain input reaches a register.
# The partitions' timing views keep their chain arcs in every mode, so the
# setup paths from the chain inputs are declared false here. Their hold
# stays timed.
set_false_path -setup -from [get_ports scan_in*]
set_output_delay {*}$core_outside -max 10 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
set_output_delay {*}$core_outside -max 320 [get_ports scan_phase]
set_output_delay {*}$core_outside -min 0 [get_ports scan_phase]
