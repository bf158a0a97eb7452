include = "signoff/porphyry_fac.limits.toml"
design = "build/eco2/design.json"

[files]
synth = "build/eco2/flow/synth/synth.v"
def = "build/eco2/flow/final.def"
gds = "build/eco2/flow/final.gds"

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

# FROZEN LAYOUT OF RELEASE 2.0
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "ECO 2 is a metal-only change on the routed database of release 2.0: spare cells and one revision tie are rewired, and no cell is added, removed, resized or moved"

# HAND-OFF VIEWS OF RELEASE 2.1
[[rebuilt]]
committed = "views/release_2.1/*.lef"
built = "build/eco2/views/*.lef"

[[rebuilt]]
committed = "views/release_2.1/*.lib"
built = "build/eco2/views/*.lib"

[[rebuilt]]
committed = "views/release_2.1/*.sdc"
built = "build/eco2/views/*.sdc"

# ECO TARGETS
# From the ECO's plan: five spares and one revision tie rewired, no cell added, removed, resized
# or moved, and the 14 nets whose pins change routed again, with room for a few neighbours that
# the detailed router may move to clear a violation.
[[goal]]
figure = "cells_added"
max = 0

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

# GOALS OF RELEASE 2.0
[[goal]]
figure = "placed_cells"
max = 36000

[[goal]]
figure = "cell_area_um2"
max = 5340

# PLANTED FAULTS
# Those of release 2.0 are made in the patched copy too.
[[fault]]
patch = "tests/cases/faults/ungated_cfg_in_ready.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/response_load.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/short_request_low.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/valid_ungated.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco2_arm_kept.patch"
build = "make eco-src"
fails = "bench"
