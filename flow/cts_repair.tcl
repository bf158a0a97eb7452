source flow/settings.tcl

# PROPAGATED CLOCKS
# Behind the tree the constraints propagate the clocks, and the port budgets count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
load_stage_corners 4_1_cts
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min

# SETUP AND HOLD
# Hold is repaired at both corners with 10 ps in hand: 5 ps for the SRAM inputs, whose 50 ps
# hold is read 10% longer for their typical-only views, and the rest for extraction.
keep_spare_flops 1
repair_design -max_wire_length $max_wire_length
repair_timing -setup -skip_pin_swap
repair_hold
keep_spare_flops 0

# LEGALIZATION
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {ss ff} {
    puts "corner $corner"
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end
    report_clock_skew -corner $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 4_2_cts_repair
