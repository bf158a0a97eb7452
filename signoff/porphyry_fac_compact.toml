include = "signoff/porphyry_fac_compact.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/synth.v"
def = "build/compact/flow/final.def"
gds = "build/compact/flow/final.gds"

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

# HAND-OFF VIEWS
# The derivative is built and signed off under the top's own name. Its views, kept in
# views/compact by make views-keep LAYOUT=compact, carry the cell name porphyry_fac_compact.
[[rebuilt]]
committed = "views/compact/*.lef"
built = "build/compact/views/*.lef"

[[rebuilt]]
committed = "views/compact/*.lib"
built = "build/compact/views/*.lib"

[[rebuilt]]
committed = "views/compact/*.sdc"
built = "build/compact/views/*.sdc"

# GOALS OF RELEASE 5.0
# The same netlist as release 4.0 in a smaller outline: no more cells or area than 4.0's goals.
[[goal]]
figure = "placed_cells"
max = 35500

[[goal]]
figure = "cell_area_um2"
max = 5110

# GOALS OF RELEASE 6.0
# Cell power 5% below release 5.0's 13.297 mW (run 57, the same in release run 59), on the same
# workload run, corner, mode, port loads and SRAM assumption. This replaces 5.0's 13.50 mW.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 12.63

# The power is a mean over the workload run, so the run may not grow longer than release 5.0's
# (27,694.8 ns in runs 57 and 59), or idle cycles would lower the mean with no energy saved.
[[goal]]
figure = "workload_ns"
max = 27694.8

[[goal]]
figure = "bench_trial_cycles"
max = 2062

# PLANTED FAULTS
[[fault]]
patch = "tests/cases/faults/ungated_cfg_in_ready.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/response_load.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/short_request_low.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/valid_ungated.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco2_arm_kept.patch"
fails = "bench"
