source flow/settings.tcl
load_stage_corners 3_4_repair

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# CLOCK WIRES
# The platform's clock wire value (51 ohm/um) is a lower-layer mix, but the tree is routed on
# M5 and above, where it is 19.
set_wire_rc -clock -layer M5

# TABLE SRAM CLOCKS
# The two table SRAMs sit on core_clk itself. The tree builder would give them a macro tree of
# their own, clocked well ahead of the registers that feed them, so they leave the net here
# and join a leaf of the register tree once it stands.
set table_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set pin [$inst findITerm clk]
    lappend table_clock_pins $pin [$pin getNet]
    $pin disconnect
}

# BANK WRITE CLOCK GATES
# Each bank SRAM's write clock gate stood at the SRAM's pins, north of the capture registers.
# On the lane tree they drew its first level into the bank row, which moved the lane flop mean
# by up to 20 ps between layouts that differ only in core cells. They leave the tree here and
# take their clock beside the capture write gate of the registers that feed their SRAM.
set bank_gate_pins {}
foreach inst [$block getInsts] {
    if {![string match *u_bank.u_write_gate.u_icg [$inst getName]]} continue
    set pin [$inst findITerm CLK]
    lappend bank_gate_pins $pin
    $pin disconnect
}
if {[llength $bank_gate_pins] != 16} { error "[llength $bank_gate_pins] bank write gates, not 16" }

# TREES
# LVT buffers keep the insertion delay, and with it the derated part of the clock paths,
# short. The leaf drivers are SLVT: without the replica's product registers the core tree
# needs a level more in the hub, and its flop mean must stay within 5 ps of release 2.1's,
# which the cluster is balanced to. Skew, slew and sink cluster bounds are options of the
# router's own tree builder and come with it.
clock_tree_synthesis \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L \
    {*}$::env(ROUTER_CTS_ARGS)

# LANE CLOCK ROOT
# The tree builder may put the root buffer well inside the core, which leaves up to 25 um of
# trunk on the cluster's driver and moved the lane flop mean by up to 13 ps between layouts
# that differ only in core cells. The lane mux is balanced to 3.0's lane mean, so the root
# goes next to its pin.
set lane_pin [[$block findBTerm lane_clk] getBPins]
set box [[lindex $lane_pin 0] getBBox]
foreach iterm [[[$block findBTerm lane_clk] getNet] getITerms] {
    set root [$iterm getInst]
    set width [[$root getMaster] getWidth]
    set height [[$root getMaster] getHeight]
    set core [$block getCoreArea]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
    $root setLocation [expr {([$box xMin] + [$box xMax] - $width) / 2}] $y
    puts "lane_clk root [$root getName] moved beside its pin"
}

# CORE TRUNK
# The tree builder may put a buffer on the trunk below the core root that drives one buffer
# only. It is common to every sink, so it balances nothing and adds a level: with it the core
# flop mean was 248.9 ps at SS, without it 225.4 ps, in two layouts that differ only in two
# spare flops' size (runs 44 and 47). Such buffers leave, and the root drives their loads.
set core_root ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {$core_root ne ""} { error "core_clk drives more than its root buffer" }
    set core_root [$iterm getInst]
}
if {$core_root eq "" || ![string match BUF* [[$core_root getMaster] getName]]} { error "core_clk has no root buffer" }
set trunk_net [[$core_root findITerm Y] getNet]
while 1 {
    set loads {}
    foreach iterm [$trunk_net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} break
    set trunk [[lindex $loads 0] getInst]
    if {![string match BUF* [[$trunk getMaster] getName]]} break
    set below [[$trunk findITerm Y] getNet]
    set moved {}
    foreach iterm [$below getITerms] {
        if {![$iterm isOutputSignal]} { lappend moved $iterm }
    }
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $trunk_net
    }
    puts "core_clk trunk buffer [$trunk getName] removed, [llength $moved] loads on [$trunk_net getName]"
    odb::dbInst_destroy $trunk
    odb::dbNet_destroy $below
}

# SRAM CLOCK PINS
# The bank SRAMs hang behind their own clock gates, which the tree balances with the
# registers of the same domain. A table SRAM whose write data registers sit near it takes its
# clock beside their clock gate, from the gate's own input net, so that it runs a gate and a
# leaf ahead of them: hung on a leaf at their depth, its 50 ps of hold took one to four
# buffers at each of its 64 data pins, more at each repair stage than the extracted layout
# needed. A table SRAM whose data registers stand far off, and so reach it late, joins the
# tree at the depth of the nearest leaf of core_clk that reaches the port through buffers alone.
set gate_reach [expr {50 * [$block getDbUnitsPerMicron]}]

proc ungated_core_leaf {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq "core_clk"}] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return 0 }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}

proc nearest_core_leaf {x y} {
    set best ""
    set best_distance 1e12
    foreach inst [$::block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set leaf_net [[$inst findITerm Y] getNet]
        if {$leaf_net eq "NULL" || ![string match clknet_leaf* [$leaf_net getName]]} continue
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance >= $best_distance || ![ungated_core_leaf $leaf_net]} continue
        set best $inst
        set best_distance $distance
    }
    return $best
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc data_register {pin} {
    set net [$pin getNet]
    for {set step 0} {$step < 6 && $net ne "NULL"} {incr step} {
        set inst [driver_of $net]
        if {$inst eq ""} { return "" }
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { return $inst }
        if {![regexp {^(BUF|INV)} $master]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc register_gate {register} {
    set net [[$register findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set inst [driver_of $net]
        if {$inst eq ""} { return "" }
        if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
        if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set table 0
foreach {pin net} $table_clock_pins {
    set sram [$pin getInst]
    set register [data_register [$sram findITerm {wd_in[0]}]]
    if {$register eq ""} { error "no register drives [$sram getName]/wd_in\[0\]" }
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gate [register_gate $register]
    set near 0
    if {$gate ne ""} {
        lassign [$gate getLocation] x y
        set near [expr {abs($x - $pin_x) + abs($y - $pin_y) < $gate_reach}]
    }
    if {$near} {
        set anchor $gate
        set join [[$gate findITerm CLK] getNet]
    } else {
        set anchor [nearest_core_leaf $pin_x $pin_y]
        if {$anchor eq ""} { error "no core_clk leaf for [$sram getName]" }
        set join [[$anchor findITerm A] getNet]
    }

    # The SRAM's clock pin (25 fF) gets a buffer of its own, the tree's strongest.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] "table_clock_buffer_$table"]
    set clock_net [odb::dbNet_create $block "table_clock_$table"]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $join
    [$buffer findITerm Y] connect $clock_net
    $pin connect $clock_net
    $buffer setLocation {*}[$anchor getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "%s/clk has a buffer on %s beside %s; its data come from %s" [$sram getName] [$join getName] [$anchor getName] [$register getName]]
    incr table
}

set bank 0
foreach pin $bank_gate_pins {
    set gate [$pin getInst]
    set sram ""
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "fakeregfile_128x64"} { set sram [$iterm getInst] }
    }
    if {$sram eq ""} { error "[$gate getName] clocks no bank SRAM" }
    set register [data_register [$sram findITerm {wdata_in[0]}]]
    if {$register eq ""} { error "no register drives [$sram getName]/wdata_in\[0\]" }
    set capture_gate [register_gate $register]
    if {$capture_gate eq ""} { error "[$register getName] has no clock gate" }
    $pin connect [[$capture_gate findITerm CLK] getNet]

    # The gate moves beside the capture write gate, and a buffer of its own drives the wire to
    # the SRAM's clock pin: left at the SRAM, the gate reached it 30 ps after 3.0's tree did at
    # FF, with 389 ps of slew at SS, and hold repair at the SRAM inputs took 2,000 buffers more.
    set sram_net [[$gate findITerm GCLK] getNet]
    set gated_net [odb::dbNet_create $block "bank_gated_clock_$bank"]
    $gated_net setSigType CLOCK
    $sram_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] "bank_clock_buffer_$bank"]
    [$gate findITerm GCLK] disconnect
    [$gate findITerm GCLK] connect $gated_net
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $sram_net
    foreach inst [list $gate $buffer] {
        $inst setLocation {*}[$capture_gate getLocation]
        $inst setPlacementStatus PLACED
    }
    puts "[$gate getName] takes its clock beside [$capture_gate getName]"
    incr bank
}

global_connect
detailed_placement
check_placement -verbose

save_stage 4_1_cts
