include = "signoff/porphyry_fac.limits.toml"
design = "build/eco/design.json"

[files]
synth = "build/eco/flow/synth/synth.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from lane_clk to core_clk"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_capture.arm_request"]
to = ["u_capture.u_request_sync.stage_first"]
reason = "capture request, a core level held for at least eight core cycles, taken into lane_clk by the two-flop synchronizer of the capture writer"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.capture_done"]
to = ["u_config.u_capture.u_done_sync.stage_first"]
reason = "capture done, a lane level held until the request falls, taken into core_clk by the two-flop synchronizer of the configuration engine"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage_first"]
modes = ["func"]
reason = "asynchronous core reset, taken through the two-flop reset synchronizer of core_clk"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
to = ["u_lane_reset.stage_first"]
modes = ["func"]
reason = "asynchronous lane reset, taken through the two-flop reset synchronizer of lane_clk"

# FROZEN LAYOUT OF RELEASE 1.0
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO 1 is a netlist change on the routed database of release 1.0, with new cells in free sites only"

# HAND-OFF VIEWS OF RELEASE 1.1
[[rebuilt]]
committed = "views/eco1/*.lef"
built = "build/eco/views/*.lef"

[[rebuilt]]
committed = "views/eco1/*.lib"
built = "build/eco/views/*.lib"

[[rebuilt]]
committed = "views/eco1/*.sdc"
built = "build/eco/views/*.sdc"

# ECO TARGETS
# From the ECO's plan: two cells at the valid register and two at the ID bits of the response
# queue, no start cell removed, resized or moved, and the 16 nets of those cells routed again,
# with room for a few neighbours that the detailed router may move to clear a violation.
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20

# TARGETS OF RELEASE 1.0
# The outline and throughput goals come with the limits. SLVT share, scan chains and read
# latency are own checks of make eco-signoff-own.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0

[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 0

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 0

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0

[[goal]]
figure = "ir_drop_pct"
max = 3

# PLANTED FAULTS
[[fault]]
patch = "tests/cases/faults/eco1_valid_ungated.patch"
build = "make eco-src"
fails = "bench"
