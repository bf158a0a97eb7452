source flow/final_timing.tcl
set_thread_count $::env(GLITCH_THREADS)

# LAYOUT AT TT
load_final_timing func tt

# LATEST ARRIVAL AT EVERY INPUT
# Pins that no clock reaches (ties, scan inputs held by case analysis) read as a huge number
# and are left out. Fillers, taps and decaps have no signal pins.
set table [open $::env(GLITCH_ARRIVALS) w]
puts $table "instance\tcell\tpin\tarrival_ps"
set pins 0
foreach instance [sta::network_leaf_instances] {
    set cell [get_property $instance ref_name]
    set name [get_full_name $instance]
    set iterator [$instance pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[get_property $pin direction] ne "input"} { continue }
        set latest [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        if {abs($latest) > 1e6} { continue }
        puts $table [join [list $name $cell [get_property $pin lib_pin_name] [format %.2f $latest]] \t]
        incr pins
    }
    $iterator finish
}
close $table
if {$pins == 0} { error "no input pin has an arrival" }
puts "GLITCH ARRIVALS $pins pins"
