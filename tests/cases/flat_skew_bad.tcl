# Every cell on the clock paths of u_port5 is timed at twice its delay, as if
# that partition's tree had never been balanced against the others. Its
# registers then see the clock some 170 ps later than those of its neighbours.
set slow_tree [get_cells u_port5/*]
set_timing_derate -clock -cell_delay -early 2.0 $slow_tree
set_timing_derate -clock -cell_delay -late 2.0 $slow_tree
