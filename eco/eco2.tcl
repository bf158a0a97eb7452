source flow/settings.tcl
set ::clock_tree_built 1
load_libraries {ss ff}
read_db $::env(ECO_START_DB)
load_constraints
foreach corner {ss ff} { read_spef -corner $corner $::env(ECO_START_SPEF) }

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# START STATE
# Every cell of release 2.0 keeps its master, place and orientation, fill included.
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [cell_state $inst]
}
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental

# NETLIST CHANGE
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "no cell $name" }
    return $inst
}

# Moves a pin from its net to another, after checking that it is on the expected one. Both
# nets are recorded as touched.
proc move_pin {inst_name pin from to} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $pin on $inst_name" }
    set net [$iterm getNet]
    set now [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$now ne $from} { error "$inst_name/$pin is on '$now', not '$from'" }
    $iterm disconnect
    $iterm connect [find_net $to]
    if {$from ne ""} { dict set ::touched $from 1 }
    dict set ::touched $to 1
}

set touched {}
set used_spares {spare_config_4_nand2 spare_config_4_aoi21 spare_config_4_flop_core spare_config_4_inv spare_config_4_ao31}
set tie spare_config_4_low
foreach name $used_spares {
    set inst [find_inst $name]
    if {[[$inst getMaster] getName] ni {NAND2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R INVx1_ASAP7_75t_R AO31x2_ASAP7_75t_R}} {
        error "$name is a [[$inst getMaster] getName]"
    }
    $inst setDoNotTouch 0
}
foreach name [list $tie {u_config.u_revision.g_bit\[0\].low} u_config._1950_] {
    [find_net $name] setDoNotTouch 0
}
foreach name {eco2_clear eco2_flag_next eco2_flag eco2_push_second_9} {
    if {[$block findNet $name] ne "NULL"} { error "net $name exists already" }
    odb::dbNet_create $block $name
}

# Flag "a search was accepted since the last accepted CAPTURE_ARM". The spare flop has only QN,
# so D takes the next state and the inverter gives the flag:
# next = (search_start | flag) & rst_n & ~arm = ~((~search_start & ~flag) | ~rst_n | arm).
move_pin spare_config_4_nand2 A $tie net5
move_pin spare_config_4_nand2 B $tie net2213
move_pin spare_config_4_nand2 Y "" eco2_clear
move_pin spare_config_4_aoi21 A1 $tie u_config._0697_
move_pin spare_config_4_aoi21 A2 $tie spare_config_4_flop_core_QN
move_pin spare_config_4_aoi21 B $tie eco2_clear
move_pin spare_config_4_aoi21 Y "" eco2_flag_next
move_pin spare_config_4_flop_core D $tie eco2_flag_next
move_pin spare_config_4_inv A $tie spare_config_4_flop_core_QN
move_pin spare_config_4_inv Y "" eco2_flag

# STATUS bit 9 joins push_second[9] between its old driver and the ten queue entries, gated
# as bit 6 is by the response push with address 1 (net2117).
set entries {u_config._2592_ u_config._2747_ u_config._2780_ u_config._2813_ u_config._2845_
             u_config._2878_ u_config._2911_ u_config._2944_ u_config._2977_ u_config._3010_}
set old_loads [lsort [lmap iterm [[find_net u_config._1246_] getITerms] {
    if {[$iterm isOutputSignal]} continue
    [$iterm getInst] getName
}]]
if {$old_loads ne [lsort $entries]} { error "push_second\[9\] feeds $old_loads" }
move_pin spare_config_4_ao31 A1 $tie net2117
move_pin spare_config_4_ao31 A2 $tie net5260
move_pin spare_config_4_ao31 A3 $tie eco2_flag
move_pin spare_config_4_ao31 B $tie u_config._1246_
move_pin spare_config_4_ao31 Y "" eco2_push_second_9
foreach name $entries {
    move_pin $name A1 u_config._1246_ eco2_push_second_9
}

# ID version 3: version bit 0 (ID bit 8) moves from its TIELO to its TIEHI.
move_pin u_config._2579_ B3 {u_config.u_revision.g_bit\[0\].low} u_config._1950_

# ROUTING
# Only the nets whose pins changed lose their wires. Fill stays.
set rerouted [lsort [dict keys $touched]]
foreach name $rerouted {
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "[llength $rerouted] nets routed again: $rerouted"
set listing [open $flow_dir/rerouted_nets.txt w]
puts $listing [join $rerouted \n]
close $listing
global_route -end_incremental -congestion_report_file $flow_dir/logs/congestion_eco2.rpt

detailed_route \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -output_drc $flow_dir/logs/eco2_drc.rpt \
    -verbose 1

# CHECKS
# The same cells in the same places, with the same masters, and nothing added.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend changed "$name added"
    } elseif {[cell_state $inst] ne [dict get $start_cells $name]} {
        lappend changed "$name [dict get $start_cells $name] -> [cell_state $inst]"
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    lappend changed "[dict size $start_cells] cells before, [llength [$block getInsts]] after"
}
if {[llength $changed]} { error "cells changed: [join $changed {; }]" }
puts "cells unchanged: [dict size $start_cells]"

check_antennas
with_output_to_variable drc { drt::check_drc -output_file $flow_dir/logs/eco2_final_drc.rpt }
puts -nonewline $drc
if {![regexp {check_drc: 0 violations} $drc]} { error "the layout after ECO 2 has router violations" }

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
