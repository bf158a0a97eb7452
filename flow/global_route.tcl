source flow/settings.tcl
source flow/port_cone.tcl
set ::clock_tree_built 1
load_stage_corners 4_2_cts_repair

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# GLOBAL ROUTE
global_route -congestion_report_file $flow_dir/logs/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR ON ROUTED WIRES
global_route -start_incremental
keep_spare_flops 1
repair_design -max_wire_length $max_wire_length
repair_timing -setup -skip_pin_swap
config_inputs_at_slvt 0
repair_hold
keep_spare_flops 0
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $flow_dir/logs/congestion_repair.rpt

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {ss ff} {
    puts "corner $corner"
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 5_1_global_route
