source flow/settings.tcl
load_libraries
read_db $flow_dir/2_5_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOPS TO SCAN FLOPS
# DFFHQNxN becomes SDFHxN of the same Vt. Both store D and drive its complement on QN, so the
# swap keeps every register's polarity. The new cell keeps the name, place and nets.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "$swapped flops swapped for scan flops"

set left [lmap inst [$block getInsts] {
    if {![regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} continue
    $inst getName
}]
if {[llength $left]} { error "[llength $left] storage cells have no scan twin: [lrange $left 0 9]" }

# CLOCK GATES
# Clock gates that synthesis inferred have their test enable tied off. They join scan_en, so
# that shift reaches every register behind them.
set rewired 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SE]
    if {[$test getNet] eq $scan_enable} continue
    $test disconnect
    $test connect $scan_enable
    incr rewired
}
puts "$rewired clock gates joined scan_en"

# The constraints name registers by pin, so they are read only once the cells are swapped.
load_constraints

save_stage 2_6_scan_swap
