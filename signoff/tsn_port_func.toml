# IR WORKLOAD: FULL LOAD
# The SRAM's Liberty charges 1.345 pJ on each clock edge (3.36 mW if clocked
# every cycle at 1.25 GHz) and leaks 0.13 mW. Each SRAM clock is gated by its
# chip enable, and at full load a descriptor bank is accessed about once in
# 84 cycles, 0.04 mW. The rest of the specified 4 mW is added, so a busier
# SRAM counts above 4 mW.

[power]
mode = "func"
workload = "test=workload"
from_ns = "steady_from_ns"      # the window in which every port grants back to back
to_ns = "steady_to_ns"
macro_mw.fakeram_256x64 = 3.83
