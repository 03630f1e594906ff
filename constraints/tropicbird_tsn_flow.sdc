# CLOCKS
create_clock -name clk_core -period 800 [get_ports clk_core]
create_clock -name clk_apb -period 10000 [get_ports clk_apb]
set_clock_uncertainty -setup 24 [get_clocks {clk_core clk_apb}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_apb}]

source [file join [file dirname [info script]] tropicbird_tsn_ports.sdc]

# TEST PINS
# No case analysis on test_mode and scan_en here, so that every register is
# clocked through the group gates and repaired for both modes. test_mode
# changes only while both resets are asserted, and scan_en only between shift
# and capture with a whole shift period (3.2 ns) to settle, so both are bounded
# by that period instead of timed.
set_input_delay {*}$core_outside -max 0 [get_ports {test_mode scan_en}]
set_max_delay 3200 -ignore_clock_latency -from [get_ports {test_mode scan_en}]
set_false_path -hold -from [get_ports {test_mode scan_en}]

# TEST CLOCK MUX
# With test_mode free, clk_core also reaches the APB registers through the test
# clock mux, which the flow keeps so that it repairs the shift-mode paths
# between the two domains. The APB pins belong to clk_apb alone: in test mode
# the tester leaves them idle.
set_false_path -from [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}] -to [get_clocks clk_core]
set_false_path -from [get_clocks clk_core] -to [get_ports {apb_prdata* apb_pready apb_pslverr}]

# SCAN PORTS
# Outside shift the scan ports carry nothing. They are timed at the core clock
# with nothing outside, which keeps their paths through the partitions
# bounded; the far partitions' chains need the whole cycle across the die.
set_input_delay {*}$core_outside -max 0 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

set_output_delay {*}$core_outside -max 320 [get_ports scan_phase]
set_output_delay {*}$core_outside -min 0 [get_ports scan_phase]
