source flow/settings.tcl
load_stage 3_2_scan_stitch

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# ELECTRICAL REPAIR
# Slew, capacitance and fanout, which also gives scan_en its buffer tree.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length

# TIMING REPAIR
# Setup only, with ideal clocks; hold waits for the clock tree.
repair_timing -setup -skip_pin_swap

# LEGALIZATION
detailed_placement
check_placement -verbose

# CHECKS
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
puts -nonewline $unconstrained
if {[string length [string trim $unconstrained]]} { error "endpoints are unconstrained after repair" }

# SCAN ENABLE TREE
set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set widest 0
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set widest [expr {max($widest, [llength [$net getITerms]])}]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        incr buffers
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
    }
}
puts "scan_en tree: $buffers buffers, widest net $widest pins"

# TIMING REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
foreach clock {core_clk lane_clk} {
    puts "worst setup path to $clock"
    report_checks -path_delay max -path_group $clock -group_path_count 10 -format end
    report_checks -path_delay max -path_group $clock -fields {fanout capacitance slew} -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 3_3_repair 1
write_verilog $flow_dir/3_3_repair.v
