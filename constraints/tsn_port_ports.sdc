# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
# The timing views are written without an input driver, because the model
# would otherwise count the clock port's driver into every arc.
if {![info exists without_driver]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# An output of the top row runs south over a bottom-row partition on M7, about
# 130 um with no room for a repeater, so every output carries that wire.
set_load 20 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# RESET
set_input_delay {*}$outside -max 260 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# NORTH INPUTS
set north_inputs [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_global
                             enq_valid enq_data* time_now*
                             ctl_block ctl_reload ctl_inject ctl_inject_copy
                             ctl_inject_target ctl_inject_double}]
set_input_delay {*}$outside -max 500 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs

# NORTH OUTPUTS
set north_outputs [get_ports {cfg_rvalid cfg_rdata* cfg_error enq_ready
                              ctl_reload_done ctl_mismatch
                              ctl_corrected_a ctl_corrected_b}]
set_output_delay {*}$outside -max 440 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# MAC
set_input_delay {*}$outside -max 400 [get_ports mac_grant_ready]
set_input_delay {*}$outside -min 0 [get_ports mac_grant_ready]
set_output_delay {*}$outside -max 360 [get_ports {mac_grant_valid mac_grant_data*}]
set_output_delay {*}$outside -min 0 [get_ports {mac_grant_valid mac_grant_data*}]
