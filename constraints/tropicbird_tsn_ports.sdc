# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# The timing views are written without an input driver, because the model
# would otherwise count the clock port's driver into every arc.
if {![info exists without_driver]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# The mode files name the clocks of the functional ports. In shift every
# register of the top is on group 0's clock, the APB domain included.
if {![info exists core_port_clock]} {
  set core_port_clock clk_core
}
if {![info exists apb_port_clock]} {
  set apb_port_clock clk_apb
}
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival $core_port_clock]
set apb_outside [at_mean_arrival $apb_port_clock]

# ENQUEUE
set_input_delay {*}$core_outside -max 360 [get_ports {enq_valid enq_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {enq_valid enq_data*}]
set_output_delay {*}$core_outside -max 360 [get_ports enq_ready]
set_output_delay {*}$core_outside -min 0 [get_ports enq_ready]

# TIME
set_input_delay {*}$core_outside -max 320 [get_ports ptp_time*]
set_input_delay {*}$core_outside -min 0 [get_ports ptp_time*]

# MAC
set_input_delay {*}$core_outside -max 520 [get_ports mac_grant_ready*]
set_input_delay {*}$core_outside -min 0 [get_ports mac_grant_ready*]
set_output_delay {*}$core_outside -max 520 [get_ports {mac_grant_valid* mac_grant_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {mac_grant_valid* mac_grant_data*}]

# SAFETY FLAGS
set_output_delay {*}$core_outside -max 440 [get_ports safety_quarantine*]
set_output_delay {*}$core_outside -min 0 [get_ports safety_quarantine*]

# APB
if {![info exists apb_budget]} {
  set apb_budget 4000
}
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# RESETS
# Both reset pins are asynchronous: they clear the synchronizers at once, and
# in test mode the bypass passes them on to the reset pipeline. Their paths
# are bounded to two core cycles instead of timed.
set_max_delay 1600 -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]

# APB TO CORE
# The request toggle and the link state cross through two-flop synchronizers,
# and the held request fields are taken two core cycles after they settle.
# Each crossing is bounded to one core cycle so that the fields are stable
# before the toggle that qualifies them is seen.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]

# CORE TO APB
# The acknowledge toggle and the link state cross through two-flop
# synchronizers, and the held answer is read two APB cycles after it settles.
# Bounded like the other direction.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
