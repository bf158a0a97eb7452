source flow/settings.tcl
load_stage 2_6_scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT RESET BRANCHES
# The reset gate of each handshake output takes the synchronized core reset from an inverter of
# its own branch on the synchronizer's second stage: one for the configuration pins, one for the
# setting pin. That stage's output net keeps these and the core tree's inverter, and is left
# alone by repair, so no shared reset buffer stands in a port path. The gate drives its pin
# through the port buffer that every port gets.
set reset_net [[[$block findInst {u_core_reset.stage_second$_DFF_P_}] findITerm QN] getNet]
set branches {}
foreach inst [$block getInsts] {
    if {![string match *u_port_and [$inst getName]]} continue
    set port [lindex [[[$inst findITerm Y] getNet] getBTerms] 0]
    if {$port eq ""} { error "[$inst getName] drives no port" }
    set branch [expr {[string match cfg_* [$port getName]] ? "config" : "setting"}]
    dict lappend branches $branch $inst
}
if {[dict size $branches] != 2} { error "port gates found for [dict keys $branches] only" }
dict for {branch gates} $branches {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $port_reset_master] port_reset_inverter_$branch]
    set net [odb::dbNet_create $block port_reset_$branch]
    [$inverter findITerm A] connect $reset_net
    [$inverter findITerm Y] connect $net
    foreach gate $gates {
        set term [$gate findITerm B]
        $term disconnect
        $term connect $net
    }
    puts "port reset branch $branch: [llength $gates] gates"
}
$reset_net setDoNotTouch 1

# UNIT REGIONS
# The unit's cells stay inside an inclusive region. The placer keeps other cells out of it too
# (run 53: with a region over the east cluster's south band, its capture writers went west).
set free_cells 0
foreach inst [$block getInsts] {
    foreach pattern $unit_region_free {
        if {[string match $pattern [$inst getName]]} { incr free_cells; break }
    }
}
if {!$free_cells} { error "no cells match the patterns left out of the unit regions" }
puts "$free_cells cells left out of the unit regions"
foreach {name patterns box} $unit_regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    if {[llength [lindex $box 0]] == 1} { set box [list $box] }
    foreach rectangle $box {
        odb::dbBox_create $region {*}[lmap value $rectangle { expr {round($value * $dbu)} }]
    }
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL"} continue
        set free 0
        foreach pattern $unit_region_free {
            if {[string match $pattern [$inst getName]]} { set free 1 }
        }
        if {$free} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {!$members} { error "region $name holds no cells" }
    puts "region $name holds $members cells"
}

# GLOBAL PLACEMENT
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_placement -timing_driven -density $place_density -random_seed 1

# PORT GATES AT THEIR PINS
# Detailed placement takes each gate to the nearest free site. Timing-driven placement may have
# buffered the gate's net, so the gate is found from its port.
dict for {branch gates} $branches {
    foreach inst $gates {
        set net [[$inst findITerm Y] getNet]
        set pin ""
        for {set step 0} {$step < 4 && $pin eq ""} {incr step} {
            set pin [lindex [$net getBTerms] 0]
            if {$pin ne ""} break
            set next ""
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {![$iterm isOutputSignal] && [string match BUF* [[$load getMaster] getName]]} { set next $load }
            }
            if {$next eq ""} break
            set net [[$next findITerm Y] getNet]
        }
        if {$pin eq ""} { error "no port behind [$inst getName]" }
        set box [[lindex [$pin getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set height [[$inst getMaster] getHeight]
        set core [$block getCoreArea]
        set y [expr {$y > [$core yMax] - $height ? [$core yMax] - $height : max($y, [$core yMin])}]
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
        puts "port gate [$inst getName] at $x $y beside [$pin getName]"
    }
}

# The inverters on the synchronizer's second stage, the branches' and the core tree's, stand
# beside it, since repair leaves that net alone: placed near their loads, they gave it 25 fF and
# the flop 75 ps (run 43).
set reset_flop [$block findInst {u_core_reset.stage_second$_DFF_P_}]
foreach iterm [$reset_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match INV* [[$inst getMaster] getName]]} continue
    $inst setLocation {*}[$reset_flop getLocation]
    puts "[$inst getName] beside the core reset synchronizer"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_place
