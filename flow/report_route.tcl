source [file join [file dirname [info script]] setup.tcl]

# One corner in this session, with wires extracted from the routed layout,
# as the sign-off timing reads it.
# The constraints are read after extraction, so that the port budgets count
# from the mean clock arrival over the extracted tree.
load_stage $::env(FINAL_DB)
set corner $::env(CORNER)
extract_wires route_$corner
set_up_tree_timing

report_checks -path_delay max -group_path_count 10 -digits 1 > [report_file route_setup_$corner.txt]
report_checks -path_delay min -group_path_count 10 -digits 1 > [report_file route_hold_$corner.txt]
report_clock_skew -digits 1 > [report_file route_skew_$corner.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file route_limits_$corner.txt]
write_report route_timing_$corner.txt [format {%s routed, %s corner, extracted wires
  worst setup slack  %8.1f ps
  total negative     %8.1f ps
  worst hold slack   %8.1f ps
  hold failures      %8d} \
  $top $corner [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
  [sta::endpoint_violation_count min]]
