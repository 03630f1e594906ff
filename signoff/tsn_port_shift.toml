# IR WORKLOAD: SHIFT AT 50% FLOP TOGGLE
# Test mode stops the SRAM clocks, so the Liberty gives its 0.13 mW of leakage
# and the input pins' own energy. The rest of the specified 0.4 mW is added.

[power]
mode = "shift"
workload = "test=shift"
macro_mw.fakeram_256x64 = 0.27
