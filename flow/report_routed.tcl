source flow/final_timing.tcl

# The sign-off view of one mode and corner on the extracted routed layout, one corner a
# session as sign-off does it.
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
load_final_timing $mode $corner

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
# Port paths count from a reference register's clock arrival, so the paths between registers
# are also given alone. The timer's path objects live only until its next search, so they are
# kept inside the procedure.
proc worst_slack {from to delay} {
    set slacks [lmap path [find_timing_paths -from $from -to $to -path_delay $delay] { get_property $path slack }]
    if {![llength $slacks]} { error "no path from [llength $from] pins to [llength $to] pins" }
    return [tcl::mathfunc::min {*}$slacks]
}

set launch [all_registers -clock_pins]
set capture [all_registers -data_pins]
foreach delay {max min} {
    puts [format "register to register %s %s: %.2f ps" $delay $corner [worst_slack $launch $capture $delay]]
}

# CLOCK TO CLOCK
# In shift one tester clock drives both ports, so the least slack between the two clocks is
# the skew that the level above may leave between the ports.
foreach {launch_clock capture_clock} {lane_clk core_clk core_clk lane_clk} {
    foreach delay {max min} {
        set slacks [lmap path [find_timing_paths -from [get_clocks $launch_clock] -to [get_clocks $capture_clock] \
                                   -path_delay $delay] { get_property $path slack }]
        set worst [expr {[llength $slacks] ? [format %.2f [tcl::mathfunc::min {*}$slacks]] : "none"}]
        puts "clock to clock $launch_clock to $capture_clock $delay $corner: $worst ps"
    }
}

# READ RETURN
# The stage from each pair's data register to the crossbar output register.
set to [get_pins "u_crossbar.read_data*/D"]
for {set pair 0} {$pair < 8} {incr pair} {
    set from [get_pins "u_crossbar.g_pair\[$pair\].data*/CLK"]
    puts [format "read return pair %d %s: setup %.1f ps, hold %.1f ps" $pair $corner \
        [worst_slack $from $to max] [worst_slack $from $to min]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
