source flow/settings.tcl
set ::clock_tree_built 1
load_stage_corners 5_1_global_route

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# FILL
# Rows are filled ahead of routing, since decap cells put in after it can stand too close to
# wires on M1.
filler_placement $fill_masters
global_connect
check_placement -verbose

# ROUTE
global_route -congestion_report_file $flow_dir/logs/congestion_final.rpt
detailed_route \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -output_drc $flow_dir/logs/route_drc.rpt \
    -verbose 1

# CHECKS
check_antennas
with_output_to_variable drc { drt::check_drc -output_file $flow_dir/logs/final_drc.rpt }
puts -nonewline $drc

save_stage 5_2_route 1
write_verilog $flow_dir/5_2_route.v
