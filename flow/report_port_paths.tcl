source flow/final_timing.tcl

# Worst setup path of each port group of mode func at SS on the final layout. The budgets count
# from the mean clock arrival at the flops, so each line gives the slack and the delay inside the
# block from that mean: an output's arrival at its pin, an input's required time at its register
# less the budget. The worst path of each group follows in full.
load_final_timing func ss

set groups {
    set_outputs   {set_valid set_data[*] set_lane[*]}
    set_ready     {set_ready}
    cfg_outputs   {cfg_in_ready cfg_out_valid cfg_out_data[*]}
    cfg_inputs    {cfg_in_valid cfg_in_data[*] cfg_out_ready}
    scan_outputs  {scan_out[*]}
    capture       {cap_valid cap_start cap_data[*]}
    set_valid     {set_valid}
    cfg_in_ready  {cfg_in_ready}
    cfg_out_valid {cfg_out_valid}
}

foreach {name patterns} $groups {
    set ports [get_ports $patterns]
    if {![llength $ports]} { error "no ports for $name" }
    if {[get_property [lindex $ports 0] direction] eq "output"} {
        set paths [find_timing_paths -to $ports -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -from $ports -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    }
    if {![llength $paths]} { error "no timed path for $name" }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    puts [format "port group %s: %d paths, worst slack %.1f ps, from %s to %s" \
        $name [llength $paths] [get_property $worst slack] $start $end]
}

foreach {name patterns} $groups {
    set ports [get_ports $patterns]
    if {[get_property [lindex $ports 0] direction] eq "output"} {
        report_checks -to $ports -path_delay max -fields {fanout capacitance slew} -digits 1
    } else {
        report_checks -from $ports -path_delay max -fields {fanout capacitance slew} -digits 1
    }
}
