source flow/settings.tcl
set_thread_count $::env(LEAKAGE_THREADS)

# LIBRARIES OF THE SLOW CORNER
# Operating conditions come from each header. The SRAMs have typical views only.
set corner_libs [dict get $corner_lib_files ss]
foreach lib $corner_libs {
    set stream [open $lib]
    if {[string match *.gz $lib]} { zlib push gunzip $stream }
    set header [read $stream 4000]
    close $stream
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> voltage]
        || ![regexp {nom_temperature\s*:\s*([0-9.-]+)} $header -> temperature]} {
        puts "leakage error no nominal voltage or temperature in the header of $lib"
        exit 1
    }
    set condition "[format %g $voltage]V/[format %g $temperature]C"
    puts "leakage library [file tail $lib] $condition"
    lappend conditions($condition) [file tail $lib]
    read_liberty $lib
}
read_db $::env(LEAKAGE_ODB)

# SUMS
# Leakage needs no activity. State-dependent tables are weighted with the default input
# probability of 0.5.
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "BLOCK"} { lappend macro_masters [$master getName] }
    }
}
set scene [sta::cmd_scene]
set cells_w 0.0
set macros_w 0.0
set cell_count 0
set macro_count 0
set physical_count 0
foreach instance [sta::network_leaf_instances] {
    set master [get_property $instance ref_name]
    # Fill, decap and tap cells have no Liberty view and no leakage. Any other cell without one
    # would be left out of the sum, so that fails.
    if {[$instance liberty_cell] eq "NULL"} {
        if {![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
            puts "leakage error [get_full_name $instance] ($master) has no Liberty view"
            exit 1
        }
        incr physical_count
        continue
    }
    set leakage [lindex [sta::instance_power $instance $scene] 2]
    if {$master in $macro_masters} {
        set macros_w [expr {$macros_w + $leakage}]
        incr macro_count
    } else {
        set cells_w [expr {$cells_w + $leakage}]
        incr cell_count
    }
}

# RESULT
set summary {}
foreach condition [lsort [array names conditions]] {
    lappend summary "$condition:[llength $conditions($condition)]"
}
puts "leakage database $::env(LEAKAGE_ODB)"
puts "leakage corner ss"
puts "leakage conditions [join $summary]"
puts "leakage cell_instances $cell_count"
puts "leakage macro_instances $macro_count"
puts "leakage physical_instances $physical_count"
puts [format "leakage cells_mw %.4f" [expr {$cells_w * 1e3}]]
puts [format "leakage macros_mw %.4f" [expr {$macros_w * 1e3}]]
puts [format "leakage total_mw %.4f" [expr {($cells_w + $macros_w) * 1e3}]]
# Cross-check against the timer's own sum over the design
puts [format "leakage design_check_mw %.4f" [expr {[lindex [sta::design_power $scene] 2] * 1e3}]]
