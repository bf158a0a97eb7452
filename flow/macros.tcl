source flow/settings.tcl
load_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BANK PAIRS
# Bank k is mirrored (MY) and bank 8+k is not, so the pins of a pair face each other across
# the pair's channel.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        error "bank [$inst getName] has no index in its name"
    }
    dict set banks $bank [$inst getName]
}
if {[dict size $banks] != 16} { error "found [dict size $banks] capture banks, not 16" }

for {set pair 0} {$pair < 8} {incr pair} {
    set cluster [expr {$pair < 4 ? "west_cluster" : "east_cluster"}]
    set x [expr {[lindex $region_span($cluster) 0] + ($pair % 4) * $pair_pitch}]
    place_macro -macro_name [dict get $banks $pair] -location [list $x $bank_y] -orientation MY
    set x [expr {$x + $bank_width + $channel_width}]
    place_macro -macro_name [dict get $banks [expr {$pair + 8}]] -location [list $x $bank_y] -orientation R0
}

# TABLE SRAMS
# The trial SRAM stands at the west edge with its pins east, the result SRAM at the east edge
# with its pins west.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    switch -glob [$inst getName] {
        u_trial_ram* {
            place_macro -macro_name [$inst getName] -location [list $core_margin $table_y] -orientation MY
        }
        u_result_ram* {
            set x [expr {$core_margin + $core_width - $table_width}]
            place_macro -macro_name [$inst getName] -location [list $x $table_y] -orientation R0
        }
        default { error "table SRAM [$inst getName] has no place" }
    }
}

# LEGALITY
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
if {[llength $macros] != 18} { error "found [llength $macros] macros, not 18" }
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro $name is off the manufacturing grid" }
    $inst setPlacementStatus FIRM
    puts [format "%-28s %-3s x %8.3f y %7.3f" $name [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            error "macros [$first getName] and [$second getName] overlap"
        }
    }
}

save_stage 2_2_macros
