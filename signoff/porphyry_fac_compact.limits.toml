kind = "block"
kit = "asap7"
cells = 52000                       # ceiling: twice the 26,000 cells of the trial synthesis at P = 8

[limits]
ir_drop_pct = 3                     # static drop on each rail

[routing]
top_layer = "M7"                    # signal layers M1 to M7

[power.macro_mw]                    # IR assumption for the SRAMs, 2.0 and 2.5 mW at 1.0 GHz scaled to 1.25 GHz
fakeregfile_128x64 = 2.5            # each capture bank, one port active; the lane-side writes are counted high
fakeram_256x64 = 3.125              # trial and result SRAMs

[timing]
max_delay_ns = 0.8                  # bound on each crossing and asynchronous input: one core period

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8                     # 1.25 GHz grade
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "lane_clk"
modes = ["func"]
period_ns = 1.204                   # 53.125 GBd / 64
uncertainty_ns = [0.008, 0.035]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "lane_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = "set_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# PORTS, SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT
[[goal]]
figure = "bench_trial_cycles"       # mean core cycles a trial over the workload's search, at P = 8
max = 2100

# OUTLINE OF THE COMPACT DERIVATIVE
[[goal]]
figure = "die_area_um2"             # 310.176 x 61.56 um die: the base's height, core at 60% utilization of the frozen cell and macro area
min = 19094
max = 19095
