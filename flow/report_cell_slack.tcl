source flow/settings.tcl
set_thread_count $::env(SLACK_THREADS)

# LAYOUT AND WIRES
# The func mode at the slow corner on the final layout and its extracted wires. The flow's own
# final.odb comes from the router in a newer schema than OpenROAD reads, so the layout is
# sign-off's export of it or the final DEF.
load_libraries {ss}
if {[string match *.def $::env(SLACK_LAYOUT)]} {
    read_def $::env(SLACK_LAYOUT)
} else {
    read_db $::env(SLACK_LAYOUT)
}
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
set ::scan_en_free 0
read_sdc constraints/func.sdc
if {[llength [all_clocks]] != 2} { error "constraints/func.sdc gave [llength [all_clocks]] clocks" }
report_worst_slack -max

# WORST SLACK AT THE OUTPUT PINS
# A pin on no timed path reads a slack of about 1e30 and is written as "unconstrained".
set out [open $::env(SLACK_FILE) w]
puts $out "instance\tcell\tslack_ps"
set written 0
set least ""
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} continue
    set worst ""
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[get_property $pin direction] ne "output"} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "" || abs($slack) > 1e20} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    $pins finish
    if {$worst ne "" && ($least eq "" || $worst < $least)} { set least $worst }
    set value [expr {$worst eq "" ? "unconstrained" : [format %.3f $worst]}]
    puts $out [join [list [get_full_name $instance] [get_property $instance ref_name] $value] \t]
    incr written
}
close $out
puts "slack cells $written"
puts [format "slack least_ps %.3f" $least]
