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
gds = "$build/tsn_port/final.gds"
lib = { slow = "$port_views/tsn_port_slow.lib", typical = "$port_views/tsn_port_typical.lib", fast = "$port_views/tsn_port_fast.lib" }
report = "$build/signoff/tsn_port-$workload/report.json"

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
reason = "request fields held in the APB domain, loaded only as the request toggle changes and never reset, so they are stable from before the toggle changes until the next request; the core end takes them only on a new synchronized request toggle, and the clear of that toggle after a reset of the APB domain reaches it only after it has dropped its link"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.answer_*"]
reason = "answer held in the core domain, loaded only when the core end answers a request and never reset, so it is stable from before the acknowledge toggle changes until the next request, which the APB end makes only after it has taken or refused this answer; the APB end reads it only while the synchronized toggle matches its request, and the core end clears the toggle only while it sees the APB end down"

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
modes = ["func"]
from = ["scan_in"]
to = ["u_port*.scan_in"]
reason = "in functional mode scan_en is 0, so a chain input reaches no register of a partition, whose chain pins lead only to scan inputs; its setup is declared false there and the tester holds it"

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

