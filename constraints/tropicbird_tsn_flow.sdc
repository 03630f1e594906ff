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
# between the two domains. In shift the tester drives the APB pins against
# group 0's clock, whose mean is the core clock's, so their hold is timed
# against that mean too, and their setup against clk_apb alone.
set_input_delay {*}$core_outside -min 0 -add_delay $apb_inputs
set_false_path -setup -from $apb_inputs -to [get_clocks clk_core]
set_false_path -from [get_clocks clk_core] -to [get_ports {apb_prdata* apb_pready apb_pslverr}]

# SCAN PORTS
# Chain inputs are timed for hold against the core clock, whose edges the
# shift mode's group clocks share. Their setup matters in shift alone, since
# in functional mode scan_en at 0 keeps them from every register, and there
# they have the shift period less 40% outside. Bounding them to that, instead
# of a core cycle, lets their hold cells cost no functional setup.
set_input_delay {*}$core_outside -max 0 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_max_delay 1920 -from [get_ports scan_in*]

# In shift, the chains of ports 2 to 7 count from their group's clock, which
# at the top reaches no register, so its mean is the output of the ports'
# clock gate, some 100 ps before the partition pin. Their hold is timed from
# there, so that repair gives them the delay that the shift mode asks.
foreach pin [get_pins -hierarchical *u_icg/GCLK] {
  if {[regexp {g_port_gate.([2-7])} [get_full_name $pin] -> port]} {
    set bits {}
    for {set bit [expr {4 * $port}]} {$bit < 4 * $port + 4} {incr bit} {
      lappend bits "scan_in\[$bit\]"
    }
    set_input_delay -clock clk_core -reference_pin $pin -min 0 [get_ports $bits]
  }
}
set_output_delay {*}$core_outside -max 0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

set_output_delay {*}$core_outside -max 320 [get_ports scan_phase]
set_output_delay {*}$core_outside -min 0 [get_ports scan_phase]
