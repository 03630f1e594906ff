include = ["signoff/tsn_port.limits.toml", "signoff/tsn_port_$workload.toml", "signoff/tsn_port_block.toml"]
name = "tsn_port-$workload"
design = "$build/eco/src/designs/tsn_port.json"

# Release 1.2: release 1.1's layout with the functional ECO, judged against
# the RTL and testbench with the patches of eco/ (make eco-src). A layout
# built elsewhere is read with -D build=FOLDER.
[vars]
build = "build"
workload = "func"

[files]
synth = "$build/eco/tsn_port/synth/tsn_port.v"
def = "$build/tsn_port/final.def"
gds = "$build/tsn_port/final.gds"

[frozen]
start = "$build/tsn_port/base.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The old next-state logic of the transmitting registers, left without
# loads, and the gates that took the next larger size on the decision's
# paths and moved to a free site beside their place (scripts/eco_changes.py
# lists both from the base and final DEFs).
except = [
  "u_copy_a._40503_", "u_copy_a._40533_", "u_copy_a._44252_",
  "u_copy_a._44253_", "u_copy_a._44254_", "u_copy_a._44255_",
  "u_copy_a._44256_", "u_copy_a._44667_", "u_copy_a._44994_",
  "u_copy_a.rebuffer1044", "u_copy_b._44120_", "u_copy_b._46531_",
  "u_copy_b._46532_", "u_copy_b._46533_", "u_copy_b._46534_",
  "u_copy_b._46535_", "u_copy_b._46547_", "u_copy_b._46548_",
  "u_copy_b._46549_",
  "u_copy_a._41894_", "u_copy_a._47363_", "u_copy_a._47367_",
  "u_copy_a._47380_", "u_copy_a._47392_", "u_copy_a._48482_",
  "u_copy_b._47437_", "u_copy_b._47463_", "u_copy_b._47589_"
]
reason = "removed: the transmitting registers' old next state; moved: a gate of the decision's path that took the next larger size"

# ECO TARGETS
# The patch stays within the transmitting registers' next state, its drivers
# and the repair of its own paths.
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 30

[[goal]]
figure = "nets_rerouted"
max = 300
