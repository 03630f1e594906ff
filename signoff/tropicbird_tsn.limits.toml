kind = "block"
kit = "asap7"
cells = 48000                  # ceiling, twice the estimate of 24,000 for the top's own logic

[limits]
ir_drop_pct = 1.8              # top share of 3% at 1.25x workload power

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS

[[timing.clock]]
name = "clk_shift_g*"
modes = ["shift"]
period_ns = 3.2
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "clk_core"
modes = ["func", "shift"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "clk_apb"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.024]

# PORTS

[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name = "enq_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "ptp_*"
modes = ["func"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = "safety_*"
modes = ["func"]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT AND LATENCY

[[goal]]
figure = "bench_grant_gap_cycles"          # mean cycles between grants of a port at full load
min = 84.0
max = 84.4

[[goal]]
figure = "bench_max_ready_to_grant_cycles" # MAC ready to compared grant, without contention
max = 7

# OUTLINE
# Two rows of four partitions at their 63% outline, channels of at most
# 12 um, and the bands that the top's own logic and distribution need.

[[goal]]
figure = "die_area_um2"
max = 258000.0
