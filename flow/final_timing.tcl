source flow/settings.tcl

# Timing of the final layout in OpenROAD's timer, the one that sign-off uses. The router's own
# timer takes other arcs on cells with several arcs for one pin pair, and read up to 35 ps less
# slack at single endpoints (runs/ record 009). The wires come first, because the port budgets
# count from the clock's arrival at the registers, which the constraints measure when read.
proc load_final_timing {mode corner} {
    load_libraries [list $corner]
    read_def $::flow_dir/final.def
    read_spef $::flow_dir/final.spef
    set ::clock_tree_built 1
    set ::scan_en_free 0
    read_sdc constraints/$mode.sdc
    if {[llength [all_clocks]] != 2} { error "constraints/$mode.sdc gave [llength [all_clocks]] clocks" }
}
