include = ["signoff/tropicbird_tsn.limits.toml", "signoff/tropicbird_tsn_$workload.toml", "signoff/tropicbird_tsn_block.toml", "signoff/tropicbird_tsn_bumps.toml"]
name = "tropicbird_tsn-$workload"
design = "$build/eco/src/designs/tropicbird_tsn.json"

# Release 1.2: release 1.1's layout with the functional ECO, judged against
# the RTL and testbench with the patches of eco/ (make eco-src). A layout
# built elsewhere is read with -D build=FOLDER. port_views names the
# partition's timing views.
[vars]
build = "build"
workload = "func"
port_views = "$build/tsn_port/views"

[files]
synth = "$build/eco/tropicbird_tsn/synth/tropicbird_tsn.v"
def = "$build/tropicbird_tsn/final.def"
gds = "$build/tropicbird_tsn/final.gds"

[frozen]
start = "$build/tropicbird_tsn/base.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ECO TARGETS
# The patch stays within the two APB answer pins.
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10
