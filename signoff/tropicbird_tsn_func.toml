# IR WORKLOAD: FULL LOAD
# Each partition counts with the power of its own run of the same workload,
# SRAMs included.

[power]
mode = "func"
workload = "test=workload +apb_fixed"
from_ns = "steady_from_ns"      # the window in which every port grants back to back
to_ns = "steady_to_ns"
