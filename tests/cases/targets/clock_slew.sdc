create_clock -name clk -period 0.8 [get_ports clk]
# set_max_transition 0.1 -clock_path [all_clocks] stands in a comment only
set_max_transition 0.060 \
  -clock_path [get_clocks clk]
