source [file join [file dirname [info script]] setup.tcl]

load_stage 4_place
set_up_timing
estimate_parasitics -placement

# SLOW CORNER, PLACED WIRES
report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 1 \
  > [report_file place_paths.txt]
report_checks -path_delay max -group_path_count 200 -format end -digits 1 \
  > [report_file place_ends.txt]
if {[llength [info procs tool_timing_reports]] > 0} {
  tool_timing_reports $reports_dir
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file place_limits.txt]
check_setup -verbose > [report_file place_check_setup.txt]

write_report place_timing.txt [format {%s at the slow corner after placement
  worst setup slack  %8.1f ps
  total negative     %8.1f ps
  failing ends       %8d} \
  $top [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::endpoint_violation_count max]]
