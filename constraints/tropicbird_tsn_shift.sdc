# CLOCKS
create_clock -name clk_core -period 800 [get_ports clk_core]
create_clock -name clk_apb -period 10000 [get_ports clk_apb]

# TEST PINS
# Shift mode: test mode on, so the ring staggers the group gates, the APB
# registers run on group 0's clock and the SRAM clocks stop.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# GROUP CLOCKS
# Group g's gates pass the core clock's pulse in the cycles whose count is g
# modulo 4. clk_core's edge n lies at (n - 1) x 400 ps, so group g rises at
# edge 2g+1, falls at 2g+2 and rises again at 2g+9: a 3.2 ns period, high for
# 400 ps, 800 ps after group g-1. Group 0 holds the top's own gate and ports 0
# and 1, group g ports 2g and 2g+1.
set group_pins {{} {} {} {}}
foreach pin [get_pins -hierarchical *u_icg/GCLK] {
  set name [get_full_name $pin]
  if {[regexp {u_shift_clock.*u_gate_top} $name]} {
    lset group_pins 0 [concat [lindex $group_pins 0] [list $pin]]
  } elseif {[regexp {u_shift_clock.*g_port_gate.([0-7])} $name -> port]} {
    set group [expr {$port / 2}]
    lset group_pins $group [concat [lindex $group_pins $group] [list $pin]]
  }
}
for {set group 0} {$group < 4} {incr group} {
  # Group clocks on the gate outputs, so that cross-group paths are timed at their offsets.
  create_generated_clock -name clk_shift_g$group -source [get_ports clk_core] \
    -edges [list [expr {2 * $group + 1}] [expr {2 * $group + 2}] [expr {2 * $group + 9}]] \
    [lindex $group_pins $group]
}
set_clock_uncertainty -setup 24 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# FUNCTIONAL PORTS
# In shift every register of the top, the APB domain included, is on group
# 0's clock. The tester drives the APB pins with 40% of the shift period
# outside, as it does the scan pins.
set core_port_clock clk_shift_g0
set apb_port_clock clk_shift_g0
set apb_budget 1280
source [file join [file dirname [info script]] tropicbird_tsn_ports.sdc]

# SCAN PORTS
# Each chain is timed against its group's clock with 40% of the shift period
# outside on each side. Port p's chains are scan_in and scan_out bits 4p to
# 4p+3 in group p/2, and the top's own chains bits 32 to 35 in group 0.
for {set group 0} {$group < 4} {incr group} {
  set bits {}
  foreach port [list [expr {2 * $group}] [expr {2 * $group + 1}]] {
    for {set bit [expr {4 * $port}]} {$bit < 4 * $port + 4} {incr bit} {
      lappend bits $bit
    }
  }
  if {$group == 0} {
    lappend bits 32 33 34 35
  }
  set chain_inputs [get_ports [lmap bit $bits {string cat "scan_in\[" $bit "\]"}]]
  set chain_outputs [get_ports [lmap bit $bits {string cat "scan_out\[" $bit "\]"}]]
  set group_outside [at_mean_arrival clk_shift_g$group]
  set_input_delay {*}$group_outside -max 1280 $chain_inputs
  set_input_delay {*}$group_outside -min 0 $chain_inputs
  set_output_delay {*}$group_outside -max 1280 $chain_outputs
  set_output_delay {*}$group_outside -min 0 $chain_outputs
}

# The tester reads scan_phase every core cycle.
set phase_outside [at_mean_arrival clk_core]
set_output_delay {*}$phase_outside -max 320 [get_ports scan_phase]
set_output_delay {*}$phase_outside -min 0 [get_ports scan_phase]
