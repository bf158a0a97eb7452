source flow/settings.tcl
load_stage 2_2_macros

set block [ord::get_db_block]

# Ports by bus, each bus in bit order; a scalar port is a bus of one.
set buses {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus [list $bit $name]
    } else {
        dict lappend buses $name [list 0 $name]
    }
}
proc ports {args} {
    set names {}
    foreach bus $args {
        foreach entry [lsort -integer -index 0 [dict get $::buses $bus]] { lappend names [lindex $entry 1] }
    }
    return $names
}

# Spreads ports evenly from west to east over a stretch of the north or south edge, on the
# tracks of the vertical pin layer. The tracks are the block's, whose offset differs from the
# LEF's: a pin on the LEF's grid is off track for the router.
proc spread_pins {names edge west east} {
    set layer [[ord::get_db_tech] findLayer $::pin_layer_north_south]
    lassign [[[ord::get_db_block] findTrackGrid $layer] getGridPatternX 0] origin count step
    set pitch [expr {$step / 1000.0}]
    set offset [expr {$origin / 1000.0}]
    set width [expr {[$layer getWidth] / 1000.0}]
    set y [expr {$edge eq "south" ? $::pin_length / 2 : $::die_height - $::pin_length / 2}]
    set step [expr {($east - $west) / [llength $names]}]
    set x [expr {$west + $step / 2}]
    foreach name $names {
        set track [expr {$offset + $pitch * round(($x - $offset) / $pitch)}]
        place_pin -pin_name $name -layer $::pin_layer_north_south -location [list $track $y] \
            -pin_size [list $width $::pin_length]
        set x [expr {$x + $step}]
    }
}

# SOUTH EDGE
# Slice k of the capture bus lies under bank pair k, whose banks store it.
for {set pair 0} {$pair < 8} {incr pair} {
    set cluster [expr {$pair < 4 ? "west_cluster" : "east_cluster"}]
    set west [expr {[lindex $region_span($cluster) 0] + ($pair % 4) * $pair_pitch}]
    set slice [lrange [ports cap_data] [expr {64 * $pair}] [expr {64 * $pair + 63}]]
    spread_pins $slice south $west [expr {$west + $pair_pitch - $pair_gap}]
}

lassign $region_span(hub) hub_west hub_east
set hub_middle [expr {($hub_west + $hub_east) / 2}]
spread_pins [ports cap_valid cap_start lane_rst_n lane_clk] south [expr {$hub_middle - 4}] [expr {$hub_middle + 4}]

lassign $region_span(east_end) east_end_west east_end_east
spread_pins [ports set_valid set_ready set_lane set_data] south $east_end_west $east_end_east

# NORTH EDGE
lassign $region_span(west_cluster) cluster_west cluster_east
spread_pins [ports cfg_in_valid cfg_in_ready cfg_in_data cfg_out_valid cfg_out_ready cfg_out_data] north \
    [expr {$cluster_west + 10}] [expr {$cluster_east - 10}]

spread_pins [ports scan_en scan_in] north [expr {$hub_west + 10}] [expr {$hub_middle - 4}]
spread_pins [ports core_rst_n core_clk] north [expr {$hub_middle - 4}] [expr {$hub_middle + 4}]
spread_pins [ports scan_out] north [expr {$hub_middle + 4}] [expr {$hub_east - 10}]

# CHECK
set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] in {PLACED FIRM LOCKED COVER}} continue
    $bterm getName
}]
if {[llength $unplaced]} { error "[llength $unplaced] ports have no pin: [lrange $unplaced 0 9]" }
puts "[llength [$block getBTerms]] pins placed"

save_stage 2_3_pins
