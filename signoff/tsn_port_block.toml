# MODES

[[mode]]
name = "func"
sdc = ["constraints/tsn_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsn_port_shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# PORT BUDGETS
# Each is the outside share of a boundary path through the top; the two shares
# of every such path add up to no more than one period.

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.26]

[[timing.port]]
name = "mac_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "cfg_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "enq_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "time_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "ctl_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.70]
output_ns = [0.0, 1.70]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 20.0

# TEST AND SCAN

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "set by the tester before the clocks start; test_mode changes only while both resets of the top are asserted"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
