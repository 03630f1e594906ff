include = ["signoff/tsn_port.limits.toml", "signoff/tsn_port_$workload.toml", "signoff/tsn_port_block.toml"]
name = "tsn_port-$workload"
design = "designs/tsn_port.json"

# The two IR workloads are variants of this file: -D workload=shift. A
# layout built elsewhere is read with -D build=FOLDER.
[vars]
build = "build"
workload = "func"

[files]
synth = "$build/tsn_port/synth/tsn_port.v"
def = "$build/tsn_port/final.def"
gds = "$build/tsn_port/final.gds"
