source flow/settings.tcl
source flow/port_cone.tcl
set ::clock_tree_built 1

# Synthesis and repair choose thresholds for the estimates before routing, and the router's own
# recovery leaves them (run 62). On the routed and extracted layout, each logic cell with
# setup slack to spare takes a higher threshold voltage of the same footprint, which lowers its
# internal power and its hot leakage. The wires stay as they are, and hold only gains.
load_libraries {ss ff}
read_db $flow_dir/5_4_clock_trim.odb
foreach corner {ss ff} { read_spef -corner $corner $flow_dir/final.spef }
load_constraints constraints/func.sdc 0
set block [ord::get_db_block]
with_output_to_variable report { report_worst_slack -max }
puts -nonewline $report
if {![regexp {worst slack max (-?[0-9.]+)} $report -> worst_before]} { error "no worst slack before power recovery" }
report_worst_slack -min

# CANDIDATES
# Clock tree cells and clock gates keep the flop means, and the spares keep their mix. The
# cells between the ports and the first or last registers, and those registers, keep the port
# timing that the layout had before recovery, and with it the reset input delays that the
# cluster's bounds rest on: a recovered setting path took 51 ps of set_valid's slack in the
# derivative's run 67, and an SDFHx1 at RVT needs 15 ps more setup at SS than at SLVT. Cells on no timed
# path of func (scan only) are left too. The syndrome unit and the locator keep theirs: on the
# derivative's run 66 their swaps saved 0.013 and 0.016 mW and added 0.040 and 0.044 mW of
# glitch power, since a slower cell beside a fast one in their XOR trees lets more glitches
# through.
set kept_units {u_syndrome u_locator}

# Repair and hold cells stand at the top of the hierarchy. Each belongs to the unit whose cells
# it drives, or failing that the unit that drives it, as the glitch estimate counts them. The
# repair inverters in the syndrome unit's and locator's paths were swapped in 6.0 and gave
# them 0.083 mW of glitch power in the base, on the XOR and adder cells behind them.
proc unit_of {name} {
    set first [lindex [split $name .] 0]
    expr {$first ne $name && [string match u_* $first] ? $first : ""}
}

proc owner_unit {inst forward} {
    set seen [dict create [$inst getName] 1]
    set level [list $inst]
    for {set depth 0} {$depth < 8 && [llength $level]} {incr depth} {
        set found {}
        set next {}
        foreach cell $level {
            foreach iterm [$cell getITerms] {
                if {$forward ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                foreach other [$net getITerms] {
                    if {$forward ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
                    set load [$other getInst]
                    if {[dict exists $seen [$load getName]]} continue
                    dict set seen [$load getName] 1
                    set unit [unit_of [$load getName]]
                    if {$unit ne ""} {
                        dict incr found $unit
                    } elseif {[[$load getMaster] getType] eq "CORE"} {
                        lappend next $load
                    }
                }
            }
        }
        if {[dict size $found]} {
            return [lindex [lsort -stride 2 -index 1 -integer -decreasing $found] 0]
        }
        set level $next
    }
    return ""
}

proc kept_by_unit {inst} {
    set unit [unit_of [$inst getName]]
    if {$unit eq ""} {
        set unit [owner_unit $inst 1]
        if {$unit eq ""} { set unit [owner_unit $inst 0] }
    }
    expr {$unit in $::kept_units}
}

proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc setup_slack {name} {
    set worst 1e30
    foreach pin [get_pins -quiet $name/*] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc hold_slack {name} {
    set worst 1e30
    foreach pin [get_pins -quiet $name/*] {
        if {[get_property $pin direction] ne "input"} continue
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# The slowest transition on the nets that a cell drives, at its outputs and their loads
proc load_slew {name} {
    set worst 0.0
    foreach pin [get_pins -quiet $name/*] {
        if {[get_property $pin direction] ne "output"} continue
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
            set slew [get_property $load slew_max]
            if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
        }
    }
    return $worst
}

set kept [port_cone [$block getBTerms]]
set candidates {}
set unit_repair_kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(SL|L)$} $master]} continue
    if {[regexp {^(ICG|DECAP|FILLER|TAP)} $master] || [string match spare_* [$inst getName]]} continue
    if {[dict exists $kept [$inst getName]] || [on_clock_net $inst]} continue
    if {[kept_by_unit $inst]} {
        if {[unit_of [$inst getName]] eq ""} { incr unit_repair_kept }
        continue
    }
    set slack [setup_slack [$inst getName]]
    if {$slack > 1e20} continue
    lappend candidates [list $inst $slack]
}
puts "power recovery: [llength $candidates] candidates, [dict size $kept] cells kept between the ports and registers,\
    $unit_repair_kept repair cells kept with [join $kept_units " and "]"

# SWAPS
# Cells go one at a time, those with most slack first. A cell takes RVT, or else LVT, and keeps
# the swap only if every path through it keeps the setup margin and a guard at SS, the nets
# that it drives keep their transitions under 90% of the libraries' 320 ps limit, and a
# register's inputs keep their hold margin at FF (or what they had, if less). The guard covers
# the load that later swaps put on the paths beside it.
proc set_threshold {inst vt} {
    set name [[$inst getMaster] getName]
    regsub {_ASAP7_75t_(L|R|SL)$} $name "_ASAP7_75t_$vt" name
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { return 0 }
    $inst swapMaster $master
    return 1
}

set recover_margin 10.0                         ;# ps of setup slack that every path keeps at SS
set guard 3.0
set slew_bound [expr {0.9 * 320.0}]
set swapped {}
set counts [dict create SL_R 0 SL_L 0 L_R 0 kept 0]
foreach entry [lsort -real -decreasing -index 1 $candidates] {
    lassign $entry inst slack
    if {$slack < $recover_margin + $guard} { dict incr counts kept; continue }
    set name [$inst getName]
    set from [lindex [regexp -inline {_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName]] 1]
    set sequential [[$inst getMaster] isSequential]
    set hold_before [expr {$sequential ? [hold_slack $name] : 0}]
    set taken ""
    foreach vt [expr {$from eq "SL" ? {R L} : {R}}] {
        if {![set_threshold $inst $vt]} continue
        set ok [expr {[setup_slack $name] >= $recover_margin + $guard && [load_slew $name] <= $slew_bound}]
        if {$ok && $sequential} {
            set ok [expr {[hold_slack $name] >= min($hold_before, $hold_margin)}]
        }
        if {$ok} { set taken $vt; break }
    }
    if {$taken eq ""} {
        set_threshold $inst $from
        dict incr counts kept
    } else {
        dict set swapped $name $from
        dict incr counts ${from}_$taken
    }
}
puts "power recovery: [dict get $counts SL_R] SLVT to RVT, [dict get $counts SL_L] SLVT to LVT,\
    [dict get $counts L_R] LVT to RVT, [dict get $counts kept] kept"

# PATHS BELOW THE MARGIN
# Where the swaps took a path below the margin, or below the worst slack before them where that
# was less, the swapped cells on the worst path and on its nets go back until it holds. A
# swapped load on a path's net changes that path's delay too. Half a picosecond is left to
# the loads.
set floor [expr {min($recover_margin, $worst_before) - 0.5}]
set restored 0
while {1} {
    set end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set slack [sta::time_sta_ui [$end slack]]
    if {$slack >= $floor} break
    set names {}
    foreach pin [[$end path] pins] {
        set cells [get_cells -quiet -of_objects $pin]
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
            lappend cells {*}[get_cells -quiet -of_objects $load]
        }
        foreach cell $cells { dict set names [get_full_name $cell] 1 }
    }
    set back 0
    foreach name [dict keys $names] {
        if {![dict exists $swapped $name]} continue
        set_threshold [$block findInst $name] [dict get $swapped $name]
        dict unset swapped $name
        incr back
    }
    if {$back == 0} { error "setup slack $slack ps after power recovery, with no swapped cell on the path or its nets" }
    incr restored $back
}
puts "power recovery: $restored cells restored on paths below the margin, [dict size $swapped] swaps kept"

# ELECTRICAL LIMITS
# A weaker driver can still take a net beside it over a limit. The drivers of the pins that
# the check names go back if they were swapped, and any limit missed after that stops the flow.
for {set round 0} {$round < 20} {incr round} {
    with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
    set back 0
    foreach line [split $report \n] {
        if {![regexp {^\s*(\S+)\s+.*VIOLATED} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
        foreach driver $drivers {
            set cell [get_full_name [get_cells -of_objects $driver]]
            if {![dict exists $swapped $cell]} continue
            set_threshold [$block findInst $cell] [dict get $swapped $cell]
            dict unset swapped $cell
            incr back
        }
    }
    if {$back == 0} break
    puts "power recovery: $back drivers restored for slew or capacitance"
}
with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
puts -nonewline $report
if {[regexp {VIOLATED} $report]} { error "slew or capacitance limits missed after power recovery" }

# CHECKS
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
