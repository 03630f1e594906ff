kind = "block"
kit = "asap7"
cells = 64000                  # ceiling, twice the estimate of 32,000

[limits]
ir_drop_pct = 0.6              # partition share of 3% at 1.25x workload power

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 3.2                # one pulse in four of the core clock
uncertainty_ns = [0.008, 0.024]

# OUTLINE
# The outline that 63% utilization gives at the frozen RTL: cells, taps and
# the six SRAMs over the core, with the core margin, at 1.6:1.

[[goal]]
figure = "die_area_um2"
min = 23000.0
max = 23700.0
