# CLOCKS
# One 10 ns tester clock drives both clock ports, so the two clocks share a waveform and
# every path between them is timed as synchronous.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name lane_clk -period 10000 [get_ports lane_clk]
set_clock_uncertainty -setup 35 [get_clocks lane_clk]
set_clock_uncertainty -hold 8 [get_clocks lane_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set lane_outside [at_mean_arrival lane_clk]

# LANE INPUTS
set lane_inputs [get_ports {lane_rst_n cap_valid cap_start cap_data[*] scan_in[*]}]
set_input_delay {*}$lane_outside -max 3000 $lane_inputs
set_input_delay {*}$lane_outside -min 0 $lane_inputs

# CORE INPUTS
set core_inputs [get_ports {core_rst_n scan_en set_ready cfg_in_valid cfg_in_data[*] cfg_out_ready}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs

# OUTPUTS
set core_outputs [get_ports {scan_out[*] set_valid set_data[*] set_lane[*] cfg_in_ready cfg_out_valid cfg_out_data[*]}]
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have typical views only.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
