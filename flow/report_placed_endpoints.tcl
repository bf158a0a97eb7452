source flow/settings.tcl

# Setup slack at SS of every endpoint of mode func on a placed database (ideal clocks,
# estimated wires), as tab-separated lines of slack in ps, endpoint and startpoint, for the
# path classes of a trial placement. FLOW_STAGE names the database (3_3_scan_stitch before the
# placement repair, 3_4_repair after it); ENDPOINTS_FILE is the output.
set stage $::env(FLOW_STAGE)
load_stage $stage constraints/func.sdc 0
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

set out [open $::env(ENDPOINTS_FILE) w]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max 100000] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [join [list [format %.2f [get_property $path slack]] $end $start] \t]
    incr count
}
close $out
puts "endpoints written: $count"
