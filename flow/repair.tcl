source flow/settings.tcl
source flow/port_cone.tcl
load_stage 3_3_scan_stitch

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# UNIT REGIONS
# The regions have served global placement and go now. Legalization keeps cells outside a
# group out of its region, so repair and clock buffers on the units' own nets would stand
# beyond its edge: the clock leaves of the east end stood in the pair 7 channel and reached
# its registers with 150 to 200 ps of slew.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# PORT BUFFERS
# Every switching port meets a buffer of its own before any logic.
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
# Slew, capacitance and fanout, which also gives scan_en its buffer tree.
estimate_parasitics -placement
keep_spare_flops 1
repair_design -max_wire_length $max_wire_length

# TIMING REPAIR
# Setup only, with ideal clocks; hold waits for the clock tree. Setup repair takes out buffers
# that the electrical repair put on long wires, so that repair runs once more behind it.
repair_timing -setup -skip_pin_swap
repair_design -max_wire_length $max_wire_length
keep_spare_flops 0

# CONFIGURATION INPUTS
config_inputs_at_slvt 1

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

save_stage 3_4_repair 1
write_verilog $flow_dir/3_4_repair.v
