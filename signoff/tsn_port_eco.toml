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
except = ["FILLER_*"]
reason = "fill is placed again around the new cells"
