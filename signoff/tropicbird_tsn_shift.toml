# IR WORKLOAD: SHIFT AT 50% FLOP TOGGLE
# Each partition counts with the power of its own run of the same workload,
# SRAMs included.

[power]
mode = "shift"
workload = "test=shift +apb_fixed"
