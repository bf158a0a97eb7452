source flow/settings.tcl
load_stage_corners 3_3_repair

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

# TREES
# LVT buffers keep the insertion delay, and with it the derated part of the clock paths,
# short. Skew and slew bounds are options of the router's own tree builder and come with it.
clock_tree_synthesis \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L \
    {*}$::env(ROUTER_CTS_ARGS)

# SRAM CLOCK PINS
# The bank SRAMs hang behind their own clock gates, which the tree balances with the
# registers of the same domain. Each table SRAM joins the tree at the depth of the nearest
# leaf of core_clk that reaches the port through buffers alone.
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

set table 0
foreach {pin net} $table_clock_pins {
    set sram [$pin getInst]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e12
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set leaf_net [[$inst findITerm Y] getNet]
        if {$leaf_net eq "NULL" || ![string match clknet_leaf* [$leaf_net getName]]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance >= $best_distance || ![ungated_core_leaf $leaf_net]} continue
        set best $inst
        set best_distance $distance
    }
    if {$best eq ""} { error "no core_clk leaf for [$sram getName]" }

    # The SRAM's clock pin (25 fF) would slow the leaf's edges at its registers, so it gets a
    # leaf buffer of its own beside the chosen one, on the same parent net.
    set buffer [odb::dbInst_create $block [$best getMaster] "table_clock_buffer_$table"]
    set clock_net [odb::dbNet_create $block "table_clock_$table"]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $clock_net
    $pin connect $clock_net
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "%s/clk has a leaf buffer beside %s, %.1f um away" [$sram getName] [$best getName] [expr {$best_distance / 1000.0}]]
    incr table
}
global_connect
detailed_placement
check_placement -verbose

save_stage 4_1_cts
