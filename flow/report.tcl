source flow/settings.tcl

# The sign-off view of one mode: func holds scan_en at 0, shift runs both clocks at 10 ns.
set mode $::env(FLOW_MODE)
load_stage 3_4_repair constraints/$mode.sdc 0
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
puts -nonewline $unconstrained
if {[string length [string trim $unconstrained]]} { error "endpoints are unconstrained in $mode" }

puts "mode $mode"
foreach clock {core_clk lane_clk} {
    report_checks -path_delay max -path_group $clock -group_path_count 20 -format end
    report_checks -path_delay max -path_group $clock -group_path_count 3 -fields {fanout capacitance slew} -digits 1
    report_checks -path_delay min -path_group $clock -group_path_count 5 -format end
}
report_tns
report_worst_slack -max
report_worst_slack -min
