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
