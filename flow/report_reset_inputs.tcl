source flow/final_timing.tcl

# The block's own delay from each reset port to the first flop of its synchronizer, setup time
# included: the 800 ps bound less the path's slack. The level above bounds the port by what is
# left.
set corner $::env(FLOW_CORNER)
load_final_timing func $corner

foreach port {core_rst_n lane_rst_n} {
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
    if {$path eq ""} { error "no path from $port" }
    set slack [get_property $path slack]
    puts [format "reset input %s %s: %.1f ps inside to %s, %.0f ps left of the bound" $corner $port \
        [expr {800.0 - $slack}] [get_full_name [get_property $path endpoint]] $slack]
}
