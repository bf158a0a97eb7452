source flow/settings.tcl
load_stage 3_2_spares

set db [ord::get_db]
set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop's domain is the clock port that its clock pin reaches, back through clock gates and
# buffers.
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set term [$inst findITerm $input]
        if {$term eq "NULL"} { return "" }
        set net [$term getNet]
    }
    return ""
}

set flops {lane_clk {} core_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $port]} { error "scan flop [$inst getName] is clocked from '$port'" }
    dict lappend flops $port $inst
}
set lane_count [llength [dict get $flops lane_clk]]
set core_count [llength [dict get $flops core_clk]]
puts "$lane_count lane flops, $core_count core flops"
if {$lane_count < $scan_chains} { error "too few lane flops to start every chain in the lane domain" }

# ORDER BY PLACE
# Each domain is sorted from west to east in columns of the strip, up one column and down the
# next, and cut into one group per chain.
set column [expr {5.0 * [$block getDbUnitsPerMicron]}]
proc by_place {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int($x / $::column)}]
        lappend keyed [list $band [expr {$band % 2 ? -$y : $y}] $x $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] { lindex $entry 3 }
}

# Flops behind one clock gate stay together in the chain, entered at the gate group's centre.
# Each step from one gate's branch to another's crosses up to 30 ps of skew once the tree
# stands, and interleaved by place such steps took about a quarter of the hold buffers.
proc clock_gate {inst} {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

proc by_gate_and_place {insts} {
    set groups {}
    set items {}
    foreach inst $insts {
        set gate [clock_gate $inst]
        if {$gate eq ""} {
            lappend items [list $inst]
        } else {
            dict lappend groups $gate $inst
        }
    }
    set keyed {}
    foreach item $items {
        lassign [[lindex $item 0] getLocation] x y
        lappend keyed [list $x $y $item]
    }
    dict for {gate members} $groups {
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $members]
        lappend keyed [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [by_place $members]]
    }
    set sorted {}
    foreach entry $keyed {
        lassign $entry x y item
        set band [expr {int($x / $::column)}]
        lappend sorted [list $band [expr {$band % 2 ? -$y : $y}] $x $item]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $sorted]]] {
        lappend order {*}[lindex $entry 3]
    }
    puts "[dict size $groups] gate groups, [llength $items] flops on ungated clocks"
    return $order
}

proc cut {items sizes} {
    set groups {}
    set at 0
    foreach size $sizes {
        lappend groups [lrange $items $at [expr {$at + $size - 1}]]
        incr at $size
    }
    return $groups
}

# Chain lengths differ by one at most, and lane flops are shared as evenly.
set total [expr {$lane_count + $core_count}]
set lengths {}
set lane_sizes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend lengths [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
    lappend lane_sizes [expr {$lane_count / $scan_chains + ($chain < $lane_count % $scan_chains)}]
}
set core_sizes [lmap length $lengths lane $lane_sizes { expr {$length - $lane} }]
set lane_groups [cut [by_gate_and_place [dict get $flops lane_clk]] $lane_sizes]
set core_groups [cut [by_gate_and_place [dict get $flops core_clk]] $core_sizes]

# NETS
proc output_net {inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        $term connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# A net that repair must leave alone, such as the core reset synchronizer's output, still takes
# its scan load.
proc connect_scan {term net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $term connect $net
    $net setDoNotTouch $kept
}

# STITCHING
# Each chain runs scan_in, its lane flops, a lockup latch on the lane clock, its core flops,
# scan_out. No chain ends on a synchronizer's first stage.
set lockup [$db findMaster $lockup_master]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set lane [lindex $lane_groups $chain]
    set core [lindex $core_groups $chain]

    set box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    if {[string match *stage_first* [[lindex $core end] getName]]} {
        set core [linsert [lrange $core 0 end-2] end [lindex $core end] [lindex $core end-1]]
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $lane {
        connect_scan [$inst findITerm SI] $previous
        set previous [output_net $inst QN]
    }

    set last [lindex $lane end]
    set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
    connect_scan [$latch findITerm D] $previous
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    lassign [$last getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    set previous [output_net $latch Q]

    foreach inst $core {
        connect_scan [$inst findITerm SI] $previous
        set previous [output_net $inst QN]
    }

    # The RTL ties scan_out low; the tie goes once the chain drives the port.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    if {$tie_net ne "NULL"} {
        $port disconnect
        if {![llength [$tie_net getBTerms]]} {
            set loads [lmap iterm [$tie_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
            if {![llength $loads]} {
                foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
                odb::dbNet_destroy $tie_net
            }
        }
    }
    $port connect $previous
    lassign [[lindex $core end] getLocation] end_x end_y
    puts [format "chain %2d: %3d lane + %4d core flops, last flop %.1f um from scan_out" $chain [llength $lane] \
        [llength $core] [expr {(abs($end_x - $pin_x) + abs($end_y - $pin_y)) / double([$block getDbUnitsPerMicron])}]]
}

# The lockup exceptions match only now, so the constraints are read again.
load_constraints
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
puts -nonewline $unconstrained
if {[string length [string trim $unconstrained]]} { error "endpoints left unconstrained after stitching" }

save_stage 3_3_scan_stitch
