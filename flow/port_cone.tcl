# Cells between a port and the registers that it reaches: the logic cells, found through the
# nets from an input forward and from an output back, and the register at each end. A register
# counts only where the cone reaches its data input or leaves its output, so scan_en's tree and
# the scan inputs do not take in every flop.
proc port_cone {bterms} {
    set cone {}
    foreach bterm $bterms {
        if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getNet] eq "NULL"} continue
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master getType] ne "CORE" || [dict exists $cone [$inst getName]]} continue
                if {[$master isSequential]} {
                    if {[string match ICG* [$master getName]]} continue
                    if {!$forward || [[$iterm getMTerm] getName] eq "D"} { dict set cone [$inst getName] register }
                    continue
                }
                dict set cone [$inst getName] logic
                foreach other [$inst getITerms] {
                    if {[$other getNet] eq "NULL"} continue
                    if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} { lappend nets [$other getNet] }
                }
            }
        }
    }
    return $cone
}

# The configuration inputs have the tightest port budget, 270 ps inside the block, and
# cfg_out_ready reaches the response queue's pop count through its increment. Their port
# buffers, the logic behind them and the registers that they reach take SLVT of the size that
# repair chose. The router's sizing takes cells on paths that meet to higher thresholds, down
# to its own margin: in 6.0 it took the port buffer and the pop count register to RVT, 15 ps of
# the 24.7 ps that the path lost from 5.0. Kept from all later sizing, the logic stayed at the
# placement's sizes and lost 30 ps in the derivative (run 74), so the stages swap and size. The
# router's hold repair then took the derivative's port buffer back to RVT (run 75), so the port
# buffers alone are kept from the first call on, and hold is repaired behind them.
proc config_inputs_at_slvt {keep_port_buffers} {
    set block [ord::get_db_block]
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^(cfg_in_valid|cfg_out_ready|cfg_in_data\[[0-9]+\])$} [$bterm getName]]} { lappend ports $bterm }
    }
    if {[llength $ports] != 34} { error "[llength $ports] configuration inputs found" }
    set counts {logic 0 register 0 swapped 0 kept 0}
    dict for {name kind} [port_cone $ports] {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {[regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL master]} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            dict incr counts swapped
        }
        dict incr counts $kind
    }
    if {$keep_port_buffers} {
        foreach bterm $ports {
            foreach iterm [[$bterm getNet] getITerms] {
                [$iterm getInst] setDoNotTouch 1
                dict incr counts kept
            }
        }
    }
    puts "configuration inputs: [dict get $counts logic] logic cells and [dict get $counts register] registers,\
        [dict get $counts swapped] taken to SLVT, [dict get $counts kept] port buffers kept"
}
