set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

load_stage 6_groute
set_up_tree_timing
set block [ord::get_db_block]

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc [report_file route_drc.rpt] -verbose 1 \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer

# ROUTED REPAIR
# Setup and hold are repaired on extracted wires at both corners, with the
# constraints read again over the extracted tree.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_route.spef
read_spef $build_dir/7_route.spef
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[llength [info procs tool_routed_repair]] > 0 && (![info exists route_repair] || $route_repair)} {
  tool_routed_repair $platform_dir/rcx_patterns.rules $route_setup_margin $hold_margin
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# OUTPUTS
# The database is written before extraction, which drops the router's
# patches.
save_stage 7_route

# RESULTS
set markers 0
if {[file exists [report_file route_drc.rpt]]} {
  set in [open [report_file route_drc.rpt]]
  set markers [regexp -all -line {^violation type} [read $in]]
  close $in
}
write_report route_summary.txt [format {detailed route of %s
  router markers     %8d
  standard cells     %8d
  hold cells         %s} $top $markers [cell_count] [hold_share]]
