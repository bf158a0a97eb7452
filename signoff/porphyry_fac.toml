include = "signoff/porphyry_fac.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
# Kept in views/ by make views-keep, and built again by make views before every run.
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/views/*.sdc"

# GOALS OF RELEASE 4.0
# The trial at 800 ps (run 37: the RTL of 3.0, routed) placed 34,452 cells in 4,960.5 um2,
# against 33,918 and 4,856.3 um2 in 3.0. The plan brings back no product registers and adds a
# few cells at the ports, so each goal leaves about 3% over the trial for repair and hold buffers.
[[goal]]
figure = "placed_cells"
max = 35500

[[goal]]
figure = "cell_area_um2"
max = 5110

# GOALS OF RELEASE 6.0
# Cell power 5% below release 5.0's 13.231 mW (run 49, the same in release run 59), on the same
# workload run, corner, mode, port loads and SRAM assumption. This replaces 4.0's 15.341 mW.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 12.57

# The power is a mean over the workload run, so the run may not grow longer than release 5.0's
# (27,694.8 ns in runs 49 and 59), or idle cycles would lower the mean with no energy saved.
[[goal]]
figure = "workload_ns"
max = 27694.8

# The plan's fixes add no cycle to a trial.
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
