include = ["signoff/tropicbird_tsn.limits.toml", "signoff/tropicbird_tsn_$workload.toml"]
name = "tropicbird_tsn-$workload"
design = "designs/tropicbird_tsn.json"

# The two IR workloads are variants of this file: -D workload=shift.
# port_views names the partition's timing views.
[vars]
workload = "func"
port_views = "build/tsn_port/views"

[files]
synth = "build/tropicbird_tsn/synth/tropicbird_tsn.v"
def = "build/tropicbird_tsn/final.def"
gds = "build/tropicbird_tsn/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/tropicbird_tsn_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tropicbird_tsn_shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "tsn_port"
lef = "$port_views/tsn_port.lef"
gds = "build/tsn_port/final.gds"
lib = { slow = "$port_views/tsn_port_slow.lib", typical = "$port_views/tsn_port_typical.lib", fast = "$port_views/tsn_port_fast.lib" }
report = "build/signoff/tsn_port-$workload/report.json"

# SHIFT MODE PORTS
# In shift the functional pins keep their budgets against group 0's clock,
# which clocks every register of the top. The APB pins, which the tester
# drives, get 40% of the shift period on each side, as the chains do.

[[timing.port]]
name = "enq_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "ptp_*"
modes = ["shift"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = "mac_*"
modes = ["shift"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name = "safety_*"
modes = ["shift"]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# TEST PORTS
# The tester drives and reads each chain 40% of the shift period from its
# group's edge, and scan_phase 40% of a core cycle from the core clock's.
# Outside shift the chains carry nothing and get 10 ps outside, the least
# share that the constraints check accepts.

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.01]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.01]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0, 40]

[[timing.port]]
name = "scan_phase"
modes = ["func", "shift"]
output_ns = [0.0, 0.32]

# UNREAD INPUTS

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "registers are 32-bit words, so the byte offset is not decoded, and every access is allowed whatever its protection attributes"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req_toggle*", "u_apb_bridge.apb_down*"]
reason = "request toggle and link state of the APB end, into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.ack_toggle*", "u_apb_bridge.core_up*"]
reason = "acknowledge toggle and link state of the core end, into the APB clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_*"]
reason = "request fields held in the APB domain, taken by the core end only on a new synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.answer_*"]
reason = "answer held in the core domain, read by the APB end only once the synchronized acknowledge toggle matches its request"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_apb_n"]
reason = "asynchronous reset pins, each released through its own synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_apb_n"]
reason = "in test mode the synchronizers are bypassed so that the tester drives the resets directly"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "set by the tester before the clocks start; test_mode changes only while both resets are asserted"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# POWER
# VDD and VSS bumps at a 50 um pitch for each net, on the crossings of that
# net's M9 and M8 straps, VSS 25 um from VDD in x and y. Each bump feeds its M9
# strap at three points over 12 um of its 16 um pad.

[power]
sources.VDD = [
  ["M9", 38.58, 32.58], ["M9", 38.58, 38.58], ["M9", 38.58, 44.58],
  ["M9", 38.58, 82.58], ["M9", 38.58, 88.58], ["M9", 38.58, 94.58],
  ["M9", 38.58, 132.58], ["M9", 38.58, 138.58], ["M9", 38.58, 144.58],
  ["M9", 38.58, 182.58], ["M9", 38.58, 188.58], ["M9", 38.58, 194.58],
  ["M9", 38.58, 232.58], ["M9", 38.58, 238.58], ["M9", 38.58, 244.58],
  ["M9", 88.58, 32.58], ["M9", 88.58, 38.58], ["M9", 88.58, 44.58],
  ["M9", 88.58, 82.58], ["M9", 88.58, 88.58], ["M9", 88.58, 94.58],
  ["M9", 88.58, 132.58], ["M9", 88.58, 138.58], ["M9", 88.58, 144.58],
  ["M9", 88.58, 182.58], ["M9", 88.58, 188.58], ["M9", 88.58, 194.58],
  ["M9", 88.58, 232.58], ["M9", 88.58, 238.58], ["M9", 88.58, 244.58],
  ["M9", 138.58, 32.58], ["M9", 138.58, 38.58], ["M9", 138.58, 44.58],
  ["M9", 138.58, 82.58], ["M9", 138.58, 88.58], ["M9", 138.58, 94.58],
  ["M9", 138.58, 132.58], ["M9", 138.58, 138.58], ["M9", 138.58, 144.58],
  ["M9", 138.58, 182.58], ["M9", 138.58, 188.58], ["M9", 138.58, 194.58],
  ["M9", 138.58, 232.58], ["M9", 138.58, 238.58], ["M9", 138.58, 244.58],
  ["M9", 188.58, 32.58], ["M9", 188.58, 38.58], ["M9", 188.58, 44.58],
  ["M9", 188.58, 82.58], ["M9", 188.58, 88.58], ["M9", 188.58, 94.58],
  ["M9", 188.58, 132.58], ["M9", 188.58, 138.58], ["M9", 188.58, 144.58],
  ["M9", 188.58, 182.58], ["M9", 188.58, 188.58], ["M9", 188.58, 194.58],
  ["M9", 188.58, 232.58], ["M9", 188.58, 238.58], ["M9", 188.58, 244.58],
  ["M9", 238.58, 32.58], ["M9", 238.58, 38.58], ["M9", 238.58, 44.58],
  ["M9", 238.58, 82.58], ["M9", 238.58, 88.58], ["M9", 238.58, 94.58],
  ["M9", 238.58, 132.58], ["M9", 238.58, 138.58], ["M9", 238.58, 144.58],
  ["M9", 238.58, 182.58], ["M9", 238.58, 188.58], ["M9", 238.58, 194.58],
  ["M9", 238.58, 232.58], ["M9", 238.58, 238.58], ["M9", 238.58, 244.58],
  ["M9", 288.58, 32.58], ["M9", 288.58, 38.58], ["M9", 288.58, 44.58],
  ["M9", 288.58, 82.58], ["M9", 288.58, 88.58], ["M9", 288.58, 94.58],
  ["M9", 288.58, 132.58], ["M9", 288.58, 138.58], ["M9", 288.58, 144.58],
  ["M9", 288.58, 182.58], ["M9", 288.58, 188.58], ["M9", 288.58, 194.58],
  ["M9", 288.58, 232.58], ["M9", 288.58, 238.58], ["M9", 288.58, 244.58],
  ["M9", 338.58, 32.58], ["M9", 338.58, 38.58], ["M9", 338.58, 44.58],
  ["M9", 338.58, 82.58], ["M9", 338.58, 88.58], ["M9", 338.58, 94.58],
  ["M9", 338.58, 132.58], ["M9", 338.58, 138.58], ["M9", 338.58, 144.58],
  ["M9", 338.58, 182.58], ["M9", 338.58, 188.58], ["M9", 338.58, 194.58],
  ["M9", 338.58, 232.58], ["M9", 338.58, 238.58], ["M9", 338.58, 244.58],
  ["M9", 388.58, 32.58], ["M9", 388.58, 38.58], ["M9", 388.58, 44.58],
  ["M9", 388.58, 82.58], ["M9", 388.58, 88.58], ["M9", 388.58, 94.58],
  ["M9", 388.58, 132.58], ["M9", 388.58, 138.58], ["M9", 388.58, 144.58],
  ["M9", 388.58, 182.58], ["M9", 388.58, 188.58], ["M9", 388.58, 194.58],
  ["M9", 388.58, 232.58], ["M9", 388.58, 238.58], ["M9", 388.58, 244.58],
  ["M9", 438.58, 32.58], ["M9", 438.58, 38.58], ["M9", 438.58, 44.58],
  ["M9", 438.58, 82.58], ["M9", 438.58, 88.58], ["M9", 438.58, 94.58],
  ["M9", 438.58, 132.58], ["M9", 438.58, 138.58], ["M9", 438.58, 144.58],
  ["M9", 438.58, 182.58], ["M9", 438.58, 188.58], ["M9", 438.58, 194.58],
  ["M9", 438.58, 232.58], ["M9", 438.58, 238.58], ["M9", 438.58, 244.58],
  ["M9", 488.58, 32.58], ["M9", 488.58, 38.58], ["M9", 488.58, 44.58],
  ["M9", 488.58, 82.58], ["M9", 488.58, 88.58], ["M9", 488.58, 94.58],
  ["M9", 488.58, 132.58], ["M9", 488.58, 138.58], ["M9", 488.58, 144.58],
  ["M9", 488.58, 182.58], ["M9", 488.58, 188.58], ["M9", 488.58, 194.58],
  ["M9", 488.58, 232.58], ["M9", 488.58, 238.58], ["M9", 488.58, 244.58],
  ["M9", 538.58, 32.58], ["M9", 538.58, 38.58], ["M9", 538.58, 44.58],
  ["M9", 538.58, 82.58], ["M9", 538.58, 88.58], ["M9", 538.58, 94.58],
  ["M9", 538.58, 132.58], ["M9", 538.58, 138.58], ["M9", 538.58, 144.58],
  ["M9", 538.58, 182.58], ["M9", 538.58, 188.58], ["M9", 538.58, 194.58],
  ["M9", 538.58, 232.58], ["M9", 538.58, 238.58], ["M9", 538.58, 244.58],
  ["M9", 588.58, 32.58], ["M9", 588.58, 38.58], ["M9", 588.58, 44.58],
  ["M9", 588.58, 82.58], ["M9", 588.58, 88.58], ["M9", 588.58, 94.58],
  ["M9", 588.58, 132.58], ["M9", 588.58, 138.58], ["M9", 588.58, 144.58],
  ["M9", 588.58, 182.58], ["M9", 588.58, 188.58], ["M9", 588.58, 194.58],
  ["M9", 588.58, 232.58], ["M9", 588.58, 238.58], ["M9", 588.58, 244.58],
  ["M9", 638.58, 32.58], ["M9", 638.58, 38.58], ["M9", 638.58, 44.58],
  ["M9", 638.58, 82.58], ["M9", 638.58, 88.58], ["M9", 638.58, 94.58],
  ["M9", 638.58, 132.58], ["M9", 638.58, 138.58], ["M9", 638.58, 144.58],
  ["M9", 638.58, 182.58], ["M9", 638.58, 188.58], ["M9", 638.58, 194.58],
  ["M9", 638.58, 232.58], ["M9", 638.58, 238.58], ["M9", 638.58, 244.58],
  ["M9", 688.58, 32.58], ["M9", 688.58, 38.58], ["M9", 688.58, 44.58],
  ["M9", 688.58, 82.58], ["M9", 688.58, 88.58], ["M9", 688.58, 94.58],
  ["M9", 688.58, 132.58], ["M9", 688.58, 138.58], ["M9", 688.58, 144.58],
  ["M9", 688.58, 182.58], ["M9", 688.58, 188.58], ["M9", 688.58, 194.58],
  ["M9", 688.58, 232.58], ["M9", 688.58, 238.58], ["M9", 688.58, 244.58],
  ["M9", 738.58, 32.58], ["M9", 738.58, 38.58], ["M9", 738.58, 44.58],
  ["M9", 738.58, 82.58], ["M9", 738.58, 88.58], ["M9", 738.58, 94.58],
  ["M9", 738.58, 132.58], ["M9", 738.58, 138.58], ["M9", 738.58, 144.58],
  ["M9", 738.58, 182.58], ["M9", 738.58, 188.58], ["M9", 738.58, 194.58],
  ["M9", 738.58, 232.58], ["M9", 738.58, 238.58], ["M9", 738.58, 244.58],
  ["M9", 788.58, 32.58], ["M9", 788.58, 38.58], ["M9", 788.58, 44.58],
  ["M9", 788.58, 82.58], ["M9", 788.58, 88.58], ["M9", 788.58, 94.58],
  ["M9", 788.58, 132.58], ["M9", 788.58, 138.58], ["M9", 788.58, 144.58],
  ["M9", 788.58, 182.58], ["M9", 788.58, 188.58], ["M9", 788.58, 194.58],
  ["M9", 788.58, 232.58], ["M9", 788.58, 238.58], ["M9", 788.58, 244.58],
  ["M9", 838.58, 32.58], ["M9", 838.58, 38.58], ["M9", 838.58, 44.58],
  ["M9", 838.58, 82.58], ["M9", 838.58, 88.58], ["M9", 838.58, 94.58],
  ["M9", 838.58, 132.58], ["M9", 838.58, 138.58], ["M9", 838.58, 144.58],
  ["M9", 838.58, 182.58], ["M9", 838.58, 188.58], ["M9", 838.58, 194.58],
  ["M9", 838.58, 232.58], ["M9", 838.58, 238.58], ["M9", 838.58, 244.58]
]
sources.VSS = [
  ["M9", 13.58, 7.58], ["M9", 13.58, 13.58], ["M9", 13.58, 19.58],
  ["M9", 13.58, 57.58], ["M9", 13.58, 63.58], ["M9", 13.58, 69.58],
  ["M9", 13.58, 107.58], ["M9", 13.58, 113.58], ["M9", 13.58, 119.58],
  ["M9", 13.58, 157.58], ["M9", 13.58, 163.58], ["M9", 13.58, 169.58],
  ["M9", 13.58, 207.58], ["M9", 13.58, 213.58], ["M9", 13.58, 219.58],
  ["M9", 13.58, 257.58], ["M9", 13.58, 263.58], ["M9", 13.58, 269.58],
  ["M9", 63.58, 7.58], ["M9", 63.58, 13.58], ["M9", 63.58, 19.58],
  ["M9", 63.58, 57.58], ["M9", 63.58, 63.58], ["M9", 63.58, 69.58],
  ["M9", 63.58, 107.58], ["M9", 63.58, 113.58], ["M9", 63.58, 119.58],
  ["M9", 63.58, 157.58], ["M9", 63.58, 163.58], ["M9", 63.58, 169.58],
  ["M9", 63.58, 207.58], ["M9", 63.58, 213.58], ["M9", 63.58, 219.58],
  ["M9", 63.58, 257.58], ["M9", 63.58, 263.58], ["M9", 63.58, 269.58],
  ["M9", 113.58, 7.58], ["M9", 113.58, 13.58], ["M9", 113.58, 19.58],
  ["M9", 113.58, 57.58], ["M9", 113.58, 63.58], ["M9", 113.58, 69.58],
  ["M9", 113.58, 107.58], ["M9", 113.58, 113.58], ["M9", 113.58, 119.58],
  ["M9", 113.58, 157.58], ["M9", 113.58, 163.58], ["M9", 113.58, 169.58],
  ["M9", 113.58, 207.58], ["M9", 113.58, 213.58], ["M9", 113.58, 219.58],
  ["M9", 113.58, 257.58], ["M9", 113.58, 263.58], ["M9", 113.58, 269.58],
  ["M9", 163.58, 7.58], ["M9", 163.58, 13.58], ["M9", 163.58, 19.58],
  ["M9", 163.58, 57.58], ["M9", 163.58, 63.58], ["M9", 163.58, 69.58],
  ["M9", 163.58, 107.58], ["M9", 163.58, 113.58], ["M9", 163.58, 119.58],
  ["M9", 163.58, 157.58], ["M9", 163.58, 163.58], ["M9", 163.58, 169.58],
  ["M9", 163.58, 207.58], ["M9", 163.58, 213.58], ["M9", 163.58, 219.58],
  ["M9", 163.58, 257.58], ["M9", 163.58, 263.58], ["M9", 163.58, 269.58],
  ["M9", 213.58, 7.58], ["M9", 213.58, 13.58], ["M9", 213.58, 19.58],
  ["M9", 213.58, 57.58], ["M9", 213.58, 63.58], ["M9", 213.58, 69.58],
  ["M9", 213.58, 107.58], ["M9", 213.58, 113.58], ["M9", 213.58, 119.58],
  ["M9", 213.58, 157.58], ["M9", 213.58, 163.58], ["M9", 213.58, 169.58],
  ["M9", 213.58, 207.58], ["M9", 213.58, 213.58], ["M9", 213.58, 219.58],
  ["M9", 213.58, 257.58], ["M9", 213.58, 263.58], ["M9", 213.58, 269.58],
  ["M9", 263.58, 7.58], ["M9", 263.58, 13.58], ["M9", 263.58, 19.58],
  ["M9", 263.58, 57.58], ["M9", 263.58, 63.58], ["M9", 263.58, 69.58],
  ["M9", 263.58, 107.58], ["M9", 263.58, 113.58], ["M9", 263.58, 119.58],
  ["M9", 263.58, 157.58], ["M9", 263.58, 163.58], ["M9", 263.58, 169.58],
  ["M9", 263.58, 207.58], ["M9", 263.58, 213.58], ["M9", 263.58, 219.58],
  ["M9", 263.58, 257.58], ["M9", 263.58, 263.58], ["M9", 263.58, 269.58],
  ["M9", 313.58, 7.58], ["M9", 313.58, 13.58], ["M9", 313.58, 19.58],
  ["M9", 313.58, 57.58], ["M9", 313.58, 63.58], ["M9", 313.58, 69.58],
  ["M9", 313.58, 107.58], ["M9", 313.58, 113.58], ["M9", 313.58, 119.58],
  ["M9", 313.58, 157.58], ["M9", 313.58, 163.58], ["M9", 313.58, 169.58],
  ["M9", 313.58, 207.58], ["M9", 313.58, 213.58], ["M9", 313.58, 219.58],
  ["M9", 313.58, 257.58], ["M9", 313.58, 263.58], ["M9", 313.58, 269.58],
  ["M9", 363.58, 7.58], ["M9", 363.58, 13.58], ["M9", 363.58, 19.58],
  ["M9", 363.58, 57.58], ["M9", 363.58, 63.58], ["M9", 363.58, 69.58],
  ["M9", 363.58, 107.58], ["M9", 363.58, 113.58], ["M9", 363.58, 119.58],
  ["M9", 363.58, 157.58], ["M9", 363.58, 163.58], ["M9", 363.58, 169.58],
  ["M9", 363.58, 207.58], ["M9", 363.58, 213.58], ["M9", 363.58, 219.58],
  ["M9", 363.58, 257.58], ["M9", 363.58, 263.58], ["M9", 363.58, 269.58],
  ["M9", 413.58, 7.58], ["M9", 413.58, 13.58], ["M9", 413.58, 19.58],
  ["M9", 413.58, 57.58], ["M9", 413.58, 63.58], ["M9", 413.58, 69.58],
  ["M9", 413.58, 107.58], ["M9", 413.58, 113.58], ["M9", 413.58, 119.58],
  ["M9", 413.58, 157.58], ["M9", 413.58, 163.58], ["M9", 413.58, 169.58],
  ["M9", 413.58, 207.58], ["M9", 413.58, 213.58], ["M9", 413.58, 219.58],
  ["M9", 413.58, 257.58], ["M9", 413.58, 263.58], ["M9", 413.58, 269.58],
  ["M9", 463.58, 7.58], ["M9", 463.58, 13.58], ["M9", 463.58, 19.58],
  ["M9", 463.58, 57.58], ["M9", 463.58, 63.58], ["M9", 463.58, 69.58],
  ["M9", 463.58, 107.58], ["M9", 463.58, 113.58], ["M9", 463.58, 119.58],
  ["M9", 463.58, 157.58], ["M9", 463.58, 163.58], ["M9", 463.58, 169.58],
  ["M9", 463.58, 207.58], ["M9", 463.58, 213.58], ["M9", 463.58, 219.58],
  ["M9", 463.58, 257.58], ["M9", 463.58, 263.58], ["M9", 463.58, 269.58],
  ["M9", 513.58, 7.58], ["M9", 513.58, 13.58], ["M9", 513.58, 19.58],
  ["M9", 513.58, 57.58], ["M9", 513.58, 63.58], ["M9", 513.58, 69.58],
  ["M9", 513.58, 107.58], ["M9", 513.58, 113.58], ["M9", 513.58, 119.58],
  ["M9", 513.58, 157.58], ["M9", 513.58, 163.58], ["M9", 513.58, 169.58],
  ["M9", 513.58, 207.58], ["M9", 513.58, 213.58], ["M9", 513.58, 219.58],
  ["M9", 513.58, 257.58], ["M9", 513.58, 263.58], ["M9", 513.58, 269.58],
  ["M9", 563.58, 7.58], ["M9", 563.58, 13.58], ["M9", 563.58, 19.58],
  ["M9", 563.58, 57.58], ["M9", 563.58, 63.58], ["M9", 563.58, 69.58],
  ["M9", 563.58, 107.58], ["M9", 563.58, 113.58], ["M9", 563.58, 119.58],
  ["M9", 563.58, 157.58], ["M9", 563.58, 163.58], ["M9", 563.58, 169.58],
  ["M9", 563.58, 207.58], ["M9", 563.58, 213.58], ["M9", 563.58, 219.58],
  ["M9", 563.58, 257.58], ["M9", 563.58, 263.58], ["M9", 563.58, 269.58],
  ["M9", 613.58, 7.58], ["M9", 613.58, 13.58], ["M9", 613.58, 19.58],
  ["M9", 613.58, 57.58], ["M9", 613.58, 63.58], ["M9", 613.58, 69.58],
  ["M9", 613.58, 107.58], ["M9", 613.58, 113.58], ["M9", 613.58, 119.58],
  ["M9", 613.58, 157.58], ["M9", 613.58, 163.58], ["M9", 613.58, 169.58],
  ["M9", 613.58, 207.58], ["M9", 613.58, 213.58], ["M9", 613.58, 219.58],
  ["M9", 613.58, 257.58], ["M9", 613.58, 263.58], ["M9", 613.58, 269.58],
  ["M9", 663.58, 7.58], ["M9", 663.58, 13.58], ["M9", 663.58, 19.58],
  ["M9", 663.58, 57.58], ["M9", 663.58, 63.58], ["M9", 663.58, 69.58],
  ["M9", 663.58, 107.58], ["M9", 663.58, 113.58], ["M9", 663.58, 119.58],
  ["M9", 663.58, 157.58], ["M9", 663.58, 163.58], ["M9", 663.58, 169.58],
  ["M9", 663.58, 207.58], ["M9", 663.58, 213.58], ["M9", 663.58, 219.58],
  ["M9", 663.58, 257.58], ["M9", 663.58, 263.58], ["M9", 663.58, 269.58],
  ["M9", 713.58, 7.58], ["M9", 713.58, 13.58], ["M9", 713.58, 19.58],
  ["M9", 713.58, 57.58], ["M9", 713.58, 63.58], ["M9", 713.58, 69.58],
  ["M9", 713.58, 107.58], ["M9", 713.58, 113.58], ["M9", 713.58, 119.58],
  ["M9", 713.58, 157.58], ["M9", 713.58, 163.58], ["M9", 713.58, 169.58],
  ["M9", 713.58, 207.58], ["M9", 713.58, 213.58], ["M9", 713.58, 219.58],
  ["M9", 713.58, 257.58], ["M9", 713.58, 263.58], ["M9", 713.58, 269.58],
  ["M9", 763.58, 7.58], ["M9", 763.58, 13.58], ["M9", 763.58, 19.58],
  ["M9", 763.58, 57.58], ["M9", 763.58, 63.58], ["M9", 763.58, 69.58],
  ["M9", 763.58, 107.58], ["M9", 763.58, 113.58], ["M9", 763.58, 119.58],
  ["M9", 763.58, 157.58], ["M9", 763.58, 163.58], ["M9", 763.58, 169.58],
  ["M9", 763.58, 207.58], ["M9", 763.58, 213.58], ["M9", 763.58, 219.58],
  ["M9", 763.58, 257.58], ["M9", 763.58, 263.58], ["M9", 763.58, 269.58],
  ["M9", 813.58, 7.58], ["M9", 813.58, 13.58], ["M9", 813.58, 19.58],
  ["M9", 813.58, 57.58], ["M9", 813.58, 63.58], ["M9", 813.58, 69.58],
  ["M9", 813.58, 107.58], ["M9", 813.58, 113.58], ["M9", 813.58, 119.58],
  ["M9", 813.58, 157.58], ["M9", 813.58, 163.58], ["M9", 813.58, 169.58],
  ["M9", 813.58, 207.58], ["M9", 813.58, 213.58], ["M9", 813.58, 219.58],
  ["M9", 813.58, 257.58], ["M9", 813.58, 263.58], ["M9", 813.58, 269.58]
]
