source flow/settings.tcl
set ::clock_tree_built 1

# The constraints come after the extraction, so that the port budgets count from the routed
# clocks' mean arrival, as in the final reports and sign-off.
load_libraries {ss ff}
read_db $flow_dir/5_2_route.odb
foreach corner {ss ff} { read_spef -corner $corner $flow_dir/5_2_route.spef }
load_constraints

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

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

# RESET INPUT PADDING
# Hold repair at the clock tree stage pads each reset input against estimated clocks, and on
# the routed clocks part of it is no longer needed. The cluster's reset bounds rest on these
# delays, so hold buffers next to each synchronizer go again while its input keeps the hold
# margin and 5 ps more for the clock trim, which moves the synchronizer's clock together with
# the mean that the input is timed from.
proc early_arrival {pin} {
    expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}
}

# The buffer that has to stay may take a lower threshold of the same footprint, where hold
# keeps its margin, so the wires stay as they are.
proc set_faster {buffer data} {
    set inst [[ord::get_db_block] findInst $buffer]
    set built [[$inst getMaster] getName]
    foreach vt {SL L} {
        regsub {_ASAP7_75t_(L|R|SL)$} $built "_ASAP7_75t_$vt" name
        if {$name eq $built} continue
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} continue
        $inst swapMaster $master
        if {[get_property $data slack_min] >= $::hold_margin + 5} {
            puts "reset input padding: $buffer to $name"
            return
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $built]
}

set trimmed {}
foreach unit {u_core_reset u_lane_reset} {
    set data [first_stage $unit]
    while {1} {
        set driver [get_pins -of_objects [get_nets -of_objects $data] -filter "direction==output"]
        set buffer [get_full_name [get_cells -of_objects $driver]]
        if {![string match hold* $buffer]} break
        set delay [expr {[early_arrival $driver] - [early_arrival [get_pins $buffer/A]]}]
        set slack [get_property $data slack_min]
        puts [format "reset input padding: %s, hold slack %.1f ps, %s takes %.1f ps" $unit $slack $buffer $delay]
        if {$slack - $delay < $hold_margin + 5} {
            set_faster $buffer $data
            break
        }
        remove_buffers [list $buffer]
        lappend trimmed [get_full_name [get_nets -of_objects $data]]
    }
}
puts "reset input padding: [llength $trimmed] hold buffers removed"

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
foreach name $trimmed {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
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
