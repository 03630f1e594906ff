include = ["signoff/tropicbird_tsn.limits.toml", "signoff/tropicbird_tsn_$workload.toml", "signoff/tropicbird_tsn_block.toml", "signoff/tropicbird_tsn_bumps.toml"]
name = "tropicbird_tsn-$workload"
design = "designs/tropicbird_tsn.json"

# The two IR workloads are variants of this file: -D workload=shift. A
# layout built elsewhere is read with -D build=FOLDER.
# port_views names the partition's timing views.
[vars]
build = "build"
workload = "func"
port_views = "$build/tsn_port/views"

[files]
synth = "$build/tropicbird_tsn/synth/tropicbird_tsn.v"
def = "$build/tropicbird_tsn/final.def"
gds = "$build/tropicbird_tsn/final.gds"
