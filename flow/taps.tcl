source flow/settings.tcl
load_stage 2_3_pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# SHORT ROWS
# The tap inserter leaves short row pieces beside macros (the pair channels among them) without
# taps. Each such piece gets one tap in its middle, so no cell is far from a tap.
set tap [[ord::get_db] findMaster $tap_master]
set tapped {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tap} continue
    set box [$inst getBBox]
    dict lappend tapped [$box yMin] [list [$box xMin] [$box xMax]]
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set covered 0
    if {[dict exists $tapped [$box yMin]]} {
        foreach span [dict get $tapped [$box yMin]] {
            if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} { set covered 1 }
        }
    }
    if {$covered} continue
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + $site * (([$box xMax] - [$box xMin]) / $site / 2)}]
    set inst [odb::dbInst_create $block $tap "TAP_SHORT_ROW_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus LOCKED
    incr added
}
puts "$added short rows got a tap"

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

save_stage 2_4_taps
