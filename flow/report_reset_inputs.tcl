source flow/final_timing.tcl

# The block's own delay from each reset port to the first flop of its synchronizer, setup time
# included: the arrival at the flop less the arrival at the port, which starts from the clock
# latency that the constraints give the port, plus the setup time (the bound less the slack less
# the arrival at the flop). The level above bounds the port by what is left of the bound.
set corner $::env(FLOW_CORNER)
set bound 800.0
load_final_timing func $corner

foreach port {core_rst_n lane_rst_n} {
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
    if {$path eq ""} { error "no path from $port" }
    set points [get_property $path points]
    if {[llength $points] < 2} { error "path from $port has no points" }
    set first [lindex $points 0]
    set last [lindex $points end]
    if {[get_full_name [get_property $first pin]] ne $port} { error "path from $port starts at [get_full_name [get_property $first pin]]" }
    set start [get_property $first arrival]
    set end [get_property $last arrival]
    set slack [get_property $path slack]
    set setup [expr {$bound - $slack - $end}]
    set inside [expr {$end - $start + $setup}]
    puts [format "reset input %s %s: %.1f ps inside to %s (%.1f ps of wire and cells, %.1f ps setup), %.0f ps left of the bound" \
        $corner $port $inside [get_full_name [get_property $path endpoint]] [expr {$end - $start}] $setup \
        [expr {$bound - $inside}]]
}
