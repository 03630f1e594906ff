# SETTINGS
# laypnr's repair may drop inverters of the netlist and rebuild logic from
# equivalent nets nearby. In the partition that moved loads of one lockstep
# copy onto an inverter of the other, so the copies would share a cell.
# keep_logic stops that; setup slack went from +20.9 ps to -1.1 ps.
set_opt_config -keep_logic 1

# REPORTS
# Failing paths by register with the share of logic, wire and skew.
proc tool_timing_reports {reports} {
  report_failing_paths -format tsv -max_count 200 -file $reports/place_failing.tsv
}

# CLOCK TREE
# The tree builder spends skew on timing unless a bound is given, and aims at
# the library's slew at the registers unless told. The flat skew target
# leaves it no skew to spend on purpose, and the slew is also given as a
# limit at the registers.
proc tool_tree_options {skew slew} {
  return [list -max_skew $skew -max_slew $slew -max_sink_slew $slew -useful_skew 0 -may_skew 0]
}

# ESTIMATES
# With the extraction rules loaded, placement and global-route estimates
# follow extraction, also after the platform's wire values are sourced.
if {[file exists $::platform_dir/rcx_patterns.rules]} {
  set_extraction_rules_file -flow $::platform_dir/rcx_patterns.rules
}

# ROUTED REPAIR
# Repair on extracted wires, with routing and extraction again after each
# round; rounds that lose are undone.
proc tool_routed_repair {rules setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -hold_args -skip_pin_swap -repair_args -skip_pin_swap
}

# NET LAYERS
# Keeps the named nets to a range of routing layers in global and detailed
# routing.
proc tool_net_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}
