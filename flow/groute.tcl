set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

load_stage 5_cts
set_up_tree_timing
set block [ord::get_db_block]

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file [report_file groute_congestion.rpt]
estimate_parasitics -global_routing

# The mean clock arrival that the port budgets count from moves with the
# routed wires, so the constraints are read again.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set before [list [sta::worst_slack -max] [sta::worst_slack -min]]

# REPAIR
# Wires now follow their routes, so setup and hold are repaired again at both
# corners, and the moved cells are routed anew.
repair_design
repair_timing -setup -setup_margin 0 -skip_pin_swap
if {![info exists groute_hold_repair] || $groute_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
}
regroup_new_cells
legalize
check_placement -verbose
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file [report_file groute_congestion.rpt]
estimate_parasitics -global_routing

# ANTENNAS
# The kit's LEF has no antenna rules, so this finds nothing on ASAP7.
repair_antennas
check_antennas

# RESULTS
set overflow 0
if {[file exists [report_file groute_congestion.rpt]]} {
  set in [open [report_file groute_congestion.rpt]]
  set overflow [regexp -all -line {^violation type} [read $in]]
  close $in
}
write_report groute_summary.txt [format {global route of %s, repaired at the slow and fast corners
  edges over the adjusted capacity %d (the router keeps 25%% of each layer back)
  setup slack        %8.1f ps (%.1f ps before repair)
  total negative     %8.1f ps
  hold slack         %8.1f ps (%.1f ps before repair)
  hold failures      %8d
  standard cells     %8d
  hold cells         %s
  largest move       %8.1f um in legalization} \
  $top $overflow [sta::worst_slack -max] [lindex $before 0] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [lindex $before 1] [sta::endpoint_violation_count min] \
  [cell_count] [hold_share] [lindex $::largest_move 0]]
foreach corner $timing_corners {
  report_checks -corner $corner -path_delay max -group_path_count 5 -digits 1 > [report_file groute_setup_$corner.txt]
  report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 > [report_file groute_hold_$corner.txt]
}
save_stage 6_groute
