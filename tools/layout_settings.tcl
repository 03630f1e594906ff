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
# The tree builder spends skew on timing unless a bound is given.
proc tool_tree_options {skew} {
  return [list -max_skew $skew]
}
