source flow/settings.tcl
set ::clock_tree_built 1
load_libraries {ss ff}
read_db $::env(ECO_START_DB)
load_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# START STATE
# Every cell of release 1.0 keeps its place. Fill is taken out and put back at the end, which
# gives the same fill wherever no new cell stands.
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# NETLIST CHANGE
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    return $net
}

proc find_pin {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { error "no cell $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $pin on $inst_name" }
    return $iterm
}

# Moves a pin from its net to another, after checking that it is on the expected one.
proc move_pin {inst_name pin from to} {
    set iterm [find_pin $inst_name $pin]
    if {[[$iterm getNet] getName] ne $from} { error "$inst_name/$pin is on [[$iterm getNet] getName], not $from" }
    $iterm disconnect
    $iterm connect [find_net $to]
}

proc add_cell {name master_name connections} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no cell type $master_name" }
    set inst [odb::dbInst_create $::block $master $name]
    foreach {pin net_name} $connections {
        set net [$::block findNet $net_name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $::block $net_name] }
        [$inst findITerm $pin] connect $net
    }
    lappend ::eco_cells $inst
}

set eco_cells {}

# Valid register of the setting output. Its next state was rst & (q & ~set_ready | final_write)
# in one AO32. The final_write term now also needs the clean term of the last result, and the
# hold term needs ~final_write, so that the register takes exactly final_write & clean whenever
# final_write is 1, as the RTL loads it.
odb::dbNet_create $block eco1_valid_load
odb::dbNet_create $block eco1_valid_keep
move_pin u_search._3083_ B2 u_search._0830_ eco1_valid_load
move_pin u_search._3083_ A3 u_search._1612_ eco1_valid_keep
add_cell eco1_valid_load_and AND2x2_ASAP7_75t_R {A u_search._0830_ B u_search._1756_ Y eco1_valid_load}
add_cell eco1_valid_keep_and AND2x2_ASAP7_75t_R {A u_search._1612_ B u_search._0814_ Y eco1_valid_keep}

# ID version bits of the response word. push_second[8] and push_second[9] feed the ten queue
# entries. A register read of address 0 now clears bit 8 and sets bit 9. The driver of each bit
# moves to a new net, and the new cell drives the old net, so the entries keep their wires.
# The read select is respond_push (u_config._0772_, low as _0773_) with command bits 1:0 at 0
# (high as _0841_ and _0847_, low as _0012_ and _0013_).
odb::dbNet_create $block eco1_id_bit8_in
odb::dbNet_create $block eco1_id_bit9_in
move_pin u_config._2568_ Y u_config._1241_ eco1_id_bit8_in
move_pin u_config._2573_ Y u_config._1246_ eco1_id_bit9_in
add_cell eco1_id_bit8_or OA31x2_ASAP7_75t_R \
    {A1 u_config._0773_ A2 u_config._0841_ A3 u_config._0847_ B1 eco1_id_bit8_in Y u_config._1241_}
add_cell eco1_id_bit9_and AO31x2_ASAP7_75t_R \
    {A1 u_config._0772_ A2 u_config._0012_ A3 u_config._0013_ B eco1_id_bit9_in Y u_config._1246_}

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the centre of the cells that it connects, and legalization moves
# it to the nearest free sites. Every start cell is locked meanwhile.
foreach inst $eco_cells {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            lassign [$other_inst getLocation] other_x other_y
            set x [expr {$x + $other_x}]
            set y [expr {$y + $other_y}]
            incr count
        }
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect

foreach inst $eco_cells {
    lassign [$inst getLocation] x y
    puts [format "new cell %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ROUTING
# Only the nets whose pins changed lose their wires.
set touched {}
foreach inst $eco_cells {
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
puts "[dict size $touched] nets routed again: [lsort [dict keys $touched]]"
global_route -end_incremental -congestion_report_file $flow_dir/logs/congestion_eco1.rpt

detailed_route \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -output_drc $flow_dir/logs/eco1_drc.rpt \
    -verbose 1
filler_placement $fill_masters
global_connect

# CHECKS
# No start cell moved, and the cells that differ from the start are the new ones and the fill
# around them.
set moved 0
set removed {}
foreach {name start} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend removed $name
        continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {$now ne $start} {
        if {![string match FILLER_* $name]} { incr moved }
        lappend removed $name
    }
}
set added [lmap inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    $inst getName
}]
puts "start cells changed: [llength $removed] ([lsort $removed])"
puts "cells added: [llength $added] ([lsort $added])"
if {$moved} { error "$moved start cells other than fill moved" }

check_placement -verbose
check_antennas
with_output_to_variable drc { drt::check_drc -output_file $flow_dir/logs/eco1_final_drc.rpt }
puts -nonewline $drc
if {![regexp {check_drc: 0 violations} $drc]} { error "the layout after ECO 1 has router violations" }

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
