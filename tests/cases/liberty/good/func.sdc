create_clock -name core_clk -period 1000 [get_ports core_clk]
set_load 10 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
