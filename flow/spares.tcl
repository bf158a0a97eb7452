source flow/settings.tcl
load_stage 3_1_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.054 * $dbu)}]
set row_pitch [expr {round($row_height * $dbu)}]
set core_x0 [expr {round($core_margin * $dbu)}]
set core_y0 [expr {round($core_margin * $dbu)}]

proc master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "no master $name" }
    return $master
}

proc clock_net {port} {
    set net [[$::block findBTerm $port] getNet]
    if {$net eq "NULL"} { error "clock port $port has no net" }
    return $net
}

# REVISION TIES
# Each version bit has a tie cell of either value. The one that drives the bit sits where global
# placement put it, beside the configuration engine's ID logic, and the other one joins it.
set revision {}
set revision_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^u_config\.u_revision\.g_bit\\?\[(\d)\\?\]\.u_(high|low)$} [$inst getName] -> bit value]} {
        dict set revision $bit $value $inst
        lappend revision_cells $inst
    }
}
if {[dict size $revision] != 8} { error "found [dict size $revision] revision bits, not 8" }
set revision_nets {}
dict for {bit cells} $revision {
    if {[dict size $cells] != 2} { error "revision bit $bit lacks a tie cell" }
    set used ""
    dict for {value inst} $cells {
        set net [[lindex [$inst getITerms] 0] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
        if {$net eq "NULL"} { error "[$inst getName] has no output net" }
        lappend revision_nets $net
        if {[llength [$net getITerms]] > 1} { set used $inst }
    }
    if {$used eq ""} { error "no tie cell drives revision bit $bit" }
    set other [dict get $cells [expr {[dict get $cells high] eq $used ? "low" : "high"}]]
    lassign [$used getLocation] x y
    $other setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
    $other setPlacementStatus PLACED
    puts [format "revision bit %d: %s drives it" $bit [$used getName]]
}

# SPARE CLUSTERS
# Cells go in rows of about 3 um around the cluster's centre; the legalization after timing
# repair gives them their final sites.
set scan_enable [[$block findBTerm scan_en] getNet]
set domains {core_clk core lane_clk lane}
set row_limit [expr {round(3.0 * $dbu)}]
set spares {}
set kept_cells {}
set kept_nets $revision_nets
foreach cluster $spare_clusters {
    lassign $cluster name clocks centre_x centre_y
    set cells {}
    set tie [odb::dbInst_create $block [master ${spare_tie_master}_ASAP7_75t_$spare_vt] spare_${name}_tie]
    set tie_net [odb::dbNet_create $block spare_${name}_low]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
    }
    lappend cells $tie
    lappend kept_cells $tie
    lappend kept_nets $tie_net

    foreach {kind cell} $spare_kinds {
        set inst [odb::dbInst_create $block [master ${cell}_ASAP7_75t_$spare_vt] spare_${name}_$kind]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $tie_net }
        }
        lappend cells $inst
        lappend kept_cells $inst
    }

    foreach clock $clocks {
        set inst [odb::dbInst_create $block [master ${spare_flop_master}_ASAP7_75t_$spare_vt] spare_${name}_flop_[dict get $domains $clock]]
        [$inst findITerm D] connect $tie_net
        [$inst findITerm CLK] connect [clock_net $clock]
        [$inst findITerm SE] connect $scan_enable
        lappend cells $inst
    }

    set x0 [expr {$core_x0 + $site_width * round((round($centre_x * $dbu) - $row_limit / 2 - $core_x0) / double($site_width))}]
    set y [expr {$core_y0 + $row_pitch * round((round($centre_y * $dbu) - $row_pitch - $core_y0) / double($row_pitch))}]
    set x $x0
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$x > $x0 && $x + $width > $x0 + $row_limit} {
            set x $x0
            incr y $row_pitch
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x $width
        lappend spares $inst
    }
}
puts "[llength $spares] spare cells and ties in [llength $spare_clusters] clusters"

# KEEPING
# Global connect skips cells that are kept, so the supplies go on first. The spare flops stay
# free: the tree builder refuses kept sinks, and repair cannot remove a flop in a scan chain.
global_connect
foreach inst [concat $spares $revision_cells] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName] has its [[$iterm getMTerm] getName] pin off the grid"
        }
    }
}
foreach inst [concat $kept_cells $revision_cells] { $inst setDoNotTouch 1 }
foreach net $kept_nets { $net setDoNotTouch 1 }

save_stage 3_2_spares
