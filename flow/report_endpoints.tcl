source flow/final_timing.tcl

# Worst slack at every endpoint of one mode and corner, with its startpoint, as tab-separated
# lines, for a comparison with another timer's figures.
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
load_final_timing $mode $corner

set out [open $::env(ENDPOINTS_FILE) w]
foreach delay {max min} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $out [join [list $delay [format %.6f [expr {[get_property $path slack] / 1000.0}]] $end $start] \t]
    }
}
close $out
