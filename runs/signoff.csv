name,figure,value
tsn_port-func,bench_grant_gap_cycles,84
tsn_port-func,bench_ready_to_grant_cycles,6
tsn_port-func,bench_steady_from_ns,11311
tsn_port-func,bench_steady_to_ns,14604
tsn_port-func,cell_area_um2,10207.8
tsn_port-func,core_area_um2,23305.7
tsn_port-func,die_area_um2,23988.2
tsn_port-func,excepted_endpoints,0
tsn_port-func,exceptions,4
tsn_port-func,hold_slack_ns,0.010032
tsn_port-func,period_ns,0.8
tsn_port-func,power_mw,51.5477
tsn_port-func,setup_slack_ns,0.012618
tsn_port-func,synth_cells,58424
tsn_port-func,timed_endpoints,54718
tsn_port-func,wire_length_um,370524
tsn_port-shift,bench_grant_gap_cycles,84
tsn_port-shift,bench_ready_to_grant_cycles,6
tsn_port-shift,bench_steady_from_ns,11311
tsn_port-shift,bench_steady_to_ns,14604
tsn_port-shift,cell_area_um2,10207.8
tsn_port-shift,core_area_um2,23305.7
tsn_port-shift,die_area_um2,23988.2
tsn_port-shift,excepted_endpoints,0
tsn_port-shift,exceptions,4
tsn_port-shift,hold_slack_ns,0.010032
tsn_port-shift,period_ns,0.8
tsn_port-shift,power_mw,29.0123
tsn_port-shift,setup_slack_ns,0.012618
tsn_port-shift,synth_cells,58424
tsn_port-shift,timed_endpoints,54718
tsn_port-shift,wire_length_um,370524
