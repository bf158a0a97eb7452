source flow/settings.tcl
set ::clock_tree_built 1
load_stage_corners 5_2_route

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
foreach corner {ss ff} { read_spef -corner $corner $flow_dir/5_2_route.spef }

report_worst_slack -max
report_worst_slack -min

# HOLD ON EXTRACTED WIRES
# The estimates before routing put the clock arrivals at the gated capture and scan registers
# up to 40 ps off, so hold is repaired once more on the extracted routes. Only the new cells
# are legalized, and the nets that they touch are routed again.
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set standing [$inst getName] 1 }
}
remove_fillers
global_route -start_incremental
keep_spare_flops 1
repair_hold -match_cell_footprint
keep_spare_flops 0

set kept {}
foreach inst [$block getInsts] {
    if {[dict exists $standing [$inst getName]]} { lappend kept $inst }
}
foreach inst $kept { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $kept { $inst setPlacementStatus PLACED }
set touched {}
foreach inst [$block getInsts] {
    if {[dict exists $standing [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "[dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $flow_dir/logs/congestion_eco.rpt

detailed_route \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -output_drc $flow_dir/logs/eco_drc.rpt \
    -verbose 1
filler_placement $fill_masters
global_connect

# CHECKS
check_placement -verbose
check_antennas
with_output_to_variable drc { drt::check_drc -output_file $flow_dir/logs/final_drc.rpt }
puts -nonewline $drc
if {![regexp {check_drc: 0 violations} $drc]} { error "the final layout has router violations" }

# The database and DEF are written ahead of any extraction, which drops the router's patches.
write_db $flow_dir/5_3_eco.odb
write_def $flow_dir/5_3_eco.def
write_verilog $flow_dir/5_3_eco.v
