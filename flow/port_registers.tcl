# The flops that the ports feed or that feed the ports, as the port budgets see them: the
# register at the end of each timed path from an input and at the start of each timed path to
# an output. A path under a max delay exception has a bound of its own in place of the port
# budget (the resets into their synchronizers, without clock latency), so its register is left out.
proc register_of {pin} {
    set cell [get_cells -of_objects $pin]
    set clock_pins [get_pins -of_objects $cell -filter "is_clock == 1"]
    if {[llength $clock_pins] != 1} { error "[get_full_name $cell] has [llength $clock_pins] clock pins" }
    return [list [get_property $cell ref_name] [lindex $clock_pins 0]]
}

proc port_registers {ports} {
    set found {}
    set inputs [get_ports -quiet $ports -filter "direction == input"]
    set outputs [get_ports -quiet $ports -filter "direction == output"]

    # Every endpoint reached from an input has a path of its own.
    set ends {}
    if {[llength $inputs]} {
        foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
            if {[$path is_path_delay]} continue
            lappend ends [get_property $path endpoint] [get_name [get_property $path endpoint_clock]]
        }
    }

    # One path a launching register, since the worst path to an output names one register only
    # and which one changes with the corner (the reset synchronizer and the ready flop reach
    # cfg_in_ready within 1 ps of each other at SS).
    if {[llength $outputs]} {
        foreach start [get_fanin -to $outputs -flat -startpoints_only] {
            set path [find_timing_paths -from $start -to $outputs -path_delay max]
            if {![llength $path] || [$path is_path_delay]} continue
            lappend ends [get_property $path startpoint] [get_name [get_property $path startpoint_clock]]
        }
    }

    foreach {pin clock} $ends {
        lassign [register_of $pin] cell clock_pin
        if {$cell in $::memories} { error "port path ends on the SRAM pin [get_full_name $pin]" }
        set kind [expr {[string match ICG* $cell] ? "gates" : "flops"}]
        dict set found $kind [get_full_name $clock_pin] [list $clock $clock_pin]
    }
    return $found
}
