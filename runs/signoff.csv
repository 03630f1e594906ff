name,figure,value
tropicbird_tsn-func,bench_grant_gap_cycles,84
tropicbird_tsn-func,bench_ready_to_grant_cycles,6
tropicbird_tsn-func,bench_steady_from_ns,11311
tropicbird_tsn-func,bench_steady_to_ns,14604
tropicbird_tsn-func,cell_area_um2,3591.11
tropicbird_tsn-func,core_area_um2,246666
tropicbird_tsn-func,die_area_um2,249088
tropicbird_tsn-func,excepted_endpoints,624
tropicbird_tsn-func,exceptions,11
tropicbird_tsn-func,hold_slack_ns,0.003908
tropicbird_tsn-func,max_delays_ns,2.4
tropicbird_tsn-func,period_ns,0.8
tropicbird_tsn-func,power_mw,429.373
tropicbird_tsn-func,setup_slack_ns,0.011447
tropicbird_tsn-func,synth_cells,13984
tropicbird_tsn-func,timed_endpoints,20385
tropicbird_tsn-func,wire_length_um,555488
tropicbird_tsn-shift,bench_grant_gap_cycles,84
tropicbird_tsn-shift,bench_ready_to_grant_cycles,6
tropicbird_tsn-shift,bench_steady_from_ns,11311
tropicbird_tsn-shift,bench_steady_to_ns,14604
tropicbird_tsn-shift,cell_area_um2,3591.11
tropicbird_tsn-shift,core_area_um2,246666
tropicbird_tsn-shift,die_area_um2,249088
tropicbird_tsn-shift,excepted_endpoints,624
tropicbird_tsn-shift,exceptions,11
tropicbird_tsn-shift,hold_slack_ns,0.003908
tropicbird_tsn-shift,max_delays_ns,2.4
tropicbird_tsn-shift,period_ns,0.8
tropicbird_tsn-shift,power_mw,254.458
tropicbird_tsn-shift,setup_slack_ns,0.011447
tropicbird_tsn-shift,synth_cells,13984
tropicbird_tsn-shift,timed_endpoints,20385
tropicbird_tsn-shift,wire_length_um,555488
tsn_port-func,bench_grant_gap_cycles,84
tsn_port-func,bench_ready_to_grant_cycles,6
tsn_port-func,bench_steady_from_ns,11311
tsn_port-func,bench_steady_to_ns,14604
tsn_port-func,cell_area_um2,10428.3
tsn_port-func,core_area_um2,23019.8
tsn_port-func,die_area_um2,23698.2
tsn_port-func,excepted_endpoints,0
tsn_port-func,exceptions,4
tsn_port-func,hold_slack_ns,0.010342
tsn_port-func,period_ns,0.8
tsn_port-func,power_mw,51.478
tsn_port-func,setup_slack_ns,0.015634
tsn_port-func,synth_cells,59602
tsn_port-func,timed_endpoints,54718
tsn_port-func,wire_length_um,389657
tsn_port-shift,bench_grant_gap_cycles,84
tsn_port-shift,bench_ready_to_grant_cycles,6
tsn_port-shift,bench_steady_from_ns,11311
tsn_port-shift,bench_steady_to_ns,14604
tsn_port-shift,cell_area_um2,10428.3
tsn_port-shift,core_area_um2,23019.8
tsn_port-shift,die_area_um2,23698.2
tsn_port-shift,excepted_endpoints,0
tsn_port-shift,exceptions,4
tsn_port-shift,hold_slack_ns,0.010342
tsn_port-shift,period_ns,0.8
tsn_port-shift,power_mw,30.0637
tsn_port-shift,setup_slack_ns,0.015634
tsn_port-shift,synth_cells,59602
tsn_port-shift,timed_endpoints,54718
tsn_port-shift,wire_length_um,389657
