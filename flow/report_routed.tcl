source flow/settings.tcl

# The sign-off view of one mode and corner on the extracted routed layout, one corner a
# session as sign-off does it.
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set ::clock_tree_built 1
load_libraries [list $corner]
read_db $flow_dir/final.odb

# The wires come first, because the port budgets count from the clock's arrival at the
# registers, which the constraints measure when they are read.
read_spef $flow_dir/final.spef
load_constraints constraints/$mode.sdc 0

puts "mode $mode corner $corner"
report_worst_slack -max
report_worst_slack -min
report_tns
foreach clock {core_clk lane_clk} {
    report_checks -path_delay max -path_group $clock -group_path_count 10 -format end
    report_checks -path_delay min -path_group $clock -group_path_count 10 -format end
}
report_checks -path_delay max -group_path_count 1 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -group_path_count 1 -fields {fanout capacitance slew} -digits 1
report_clock_skew
report_clock_skew -hold

# REGISTER TO REGISTER
# Port paths count from a reference register's clock arrival, which each timer takes its own
# way, so the paths between registers are also given alone.
set launch [all_registers -clock_pins]
set capture [all_registers -data_pins]
foreach delay {max min} {
    set slacks [lmap path [find_timing_paths -from $launch -to $capture -path_delay $delay] { get_property $path slack }]
    puts [format "register to register %s %s: %.2f ps" $delay $corner [tcl::mathfunc::min {*}$slacks]]
}

# READ RETURN
# The stage from each pair's data register to the crossbar output register.
for {set pair 0} {$pair < 8} {incr pair} {
    set from [get_pins "u_crossbar.g_pair\\\[$pair\\\].data*/CLK"]
    set to [get_pins "u_crossbar.read_data*/D"]
    set path [find_timing_paths -from $from -to $to -path_delay max]
    set hold [find_timing_paths -from $from -to $to -path_delay min]
    puts [format "read return pair %d %s: setup %.1f ps, hold %.1f ps" $pair $corner \
        [get_property $path slack] [get_property $hold slack]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
