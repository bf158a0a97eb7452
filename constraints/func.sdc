# CLOCKS
create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name lane_clk -period 1204 [get_ports lane_clk]
set_clock_uncertainty -setup 35 [get_clocks lane_clk]
set_clock_uncertainty -hold 8 [get_clocks lane_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# SCAN ENABLE
# The layout sets scan_en_free so that scan_en stays a timed net, which repair buffers and
# whose shift paths get hold repair. Sign-off holds it off in this mode.
set scan_free [expr {[info exists ::scan_en_free] && $::scan_en_free}]
if {!$scan_free} {
    # In functional use the tester never raises scan_en.
    set_case_analysis 0 [get_ports scan_en]
}

# ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set lane_outside [at_mean_arrival lane_clk]

# CAPTURE INTERFACE
set capture_inputs [get_ports {cap_valid cap_start cap_data[*]}]
set_input_delay {*}$lane_outside -max 480 $capture_inputs
set_input_delay {*}$lane_outside -min 0 $capture_inputs

# SETTING INTERFACE
set_input_delay {*}$core_outside -max 450 [get_ports set_ready]
set_input_delay {*}$core_outside -min 0 [get_ports set_ready]
set setting_outputs [get_ports {set_valid set_data[*] set_lane[*]}]
set_output_delay {*}$core_outside -max 450 $setting_outputs
set_output_delay {*}$core_outside -min 0 $setting_outputs

# CONFIGURATION INTERFACE
set config_inputs [get_ports {cfg_in_valid cfg_in_data[*] cfg_out_ready}]
set_input_delay {*}$core_outside -max 500 $config_inputs
set_input_delay {*}$core_outside -min 0 $config_inputs
set config_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*]}]
set_output_delay {*}$core_outside -max 500 $config_outputs
set_output_delay {*}$core_outside -min 0 $config_outputs

# SCAN INTERFACE
# Every chain starts in the lane domain and ends in the core domain.
set_input_delay {*}$core_outside -max 500 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$lane_outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$lane_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# The lockup latches that scan stitching puts where a chain passes from lane_clk to core_clk
# carry data only in shift, where both clocks are one tester clock. The scan input checks of
# the flops behind them stay timed with scan_en held at 0, so the bound applies in both views.
set lockup_out [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_out]} {
    set_max_delay 800 -ignore_clock_latency -from [get_clocks lane_clk] -through $lockup_out -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks lane_clk] -through $lockup_out -to [get_clocks core_clk] ;# bounded above
}

if {$scan_free} {
    # scan_en only moves in shift, at the 10 ns tester cycle, so the layout gives its paths
    # that cycle in place of the functional one.
    set_multicycle_path 10 -setup -from [get_ports scan_en]
    set_multicycle_path 9 -hold -from [get_ports scan_en] ;# hold stays on the launch edge

    # scan_en also reaches lane_clk registers and clock gates. In shift one tester clock drives
    # both clock ports, so the lane side is bounded by the shift cycle less the input budget.
    set_max_delay 7000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks lane_clk]

    # In shift the least hold slack from core_clk to lane_clk registers is the port skew that the
    # level above may leave, and it must stay at 2.1's 32.5 ps at FF. The worst such paths run
    # from scan_en to the scan enables of lane flops. A 36 ps minimum delay on top of the clock
    # arrivals and the 8 ps uncertainty, with the 10 ps hold margin, leaves about 46 ps there.
    set_min_delay 36 -from [get_ports scan_en] -to [get_clocks lane_clk] ;# port skew in shift
}

# CLOCK CROSSINGS
# Flat names in the layout, unit/name where synthesis keeps a unit apart. The layout keeps the
# hold checks of the synchronizer inputs, which shift makes with one clock on both ports.
proc first_stage {unit} {
    set pins [get_pins -quiet "$unit.*stage_first*/D"]
    if {![llength $pins]} {
        set pins [get_pins "$unit/*stage_first*/D"]
    }
    return $pins
}

# The capture request is a core level held for at least eight core cycles, taken into the
# lane domain by the two-flop synchronizer in the capture writer.
set request_sync [first_stage u_capture]
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to $request_sync ;# crossing bound, both views
if {!$scan_free} {
    set_false_path -hold -from [get_clocks core_clk] -to $request_sync ;# bounded above
}

# Capture done is a lane level held until the request falls, taken into the core domain by
# the two-flop synchronizer in the configuration engine.
set done_sync [first_stage u_config]
set_max_delay 800 -ignore_clock_latency -from [get_clocks lane_clk] -to $done_sync ;# crossing bound, both views
if {!$scan_free} {
    set_false_path -hold -from [get_clocks lane_clk] -to $done_sync ;# bounded above
} else {
    # In shift this input's hold sets how late the cluster may bring core_clk after lane_clk.
    # The layout asks 20 ps more of it, so that bound stays no tighter than release 2.1's
    # while the core tree's mean lies up to 5 ps later than 2.1's.
    set_min_delay 20 -from [get_clocks lane_clk] -to $done_sync
}

# RESETS
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$lane_outside 0 [get_ports lane_rst_n]

# core_rst_n is asynchronous and enters only the first stage of the core reset synchronizer.
set core_reset_sync [first_stage u_core_reset]
set_max_delay 800 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_sync ;# asynchronous input bound
if {!$scan_free} {
    # No hold check on the asynchronous core reset input. The layout keeps the check, which
    # shift makes on the reset port as a clocked input.
    set_false_path -hold -from [get_ports core_rst_n]
}

# lane_rst_n is asynchronous and enters only the first stage of the lane reset synchronizer.
set lane_reset_sync [first_stage u_lane_reset]
set_max_delay 800 -ignore_clock_latency -from [get_ports lane_rst_n] -to $lane_reset_sync ;# asynchronous input bound
if {!$scan_free} {
    # No hold check on the asynchronous lane reset input. The layout keeps the check, which
    # shift makes on the reset port as a clocked input.
    set_false_path -hold -from [get_ports lane_rst_n]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have typical views only.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
