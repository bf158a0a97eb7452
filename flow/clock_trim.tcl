source flow/settings.tcl

# Each clock's mean arrival at its flops is brought back near the reference release's by a
# change of threshold voltage in the first levels of its tree. The cells keep their
# size, pins and place, so the routed wires and their extraction stay valid. The cluster is
# balanced to the reference means, and sign-off times the ports from the block's own.
#
# A session for each corner measures every state, and a last session takes for each clock the
# state whose largest distance from the reference over the three corners is least, with the
# fewest levels changed among equals. A tree that is built within 3.5 ps of the reference at
# every corner stays as built, inside the 5 ps bound with room for the cells that power recovery
# changes later. The tree as built is the one that timing was repaired on: a trim of the core
# tree took 3.8 ps of setup slack from the replica (run 65), and SLVT levels cost power and
# hot leakage. A clock that the reference leaves out is measured and left as built.
set step $::env(CLOCK_TRIM_STEP)
set reference_file $::env(CLOCK_TRIM_REFERENCE)
set depth_limit 4
set as_built_bound 3.5                           ;# ps
set memories {fakeregfile_128x64 fakeram_256x64}
set ::clock_tree_built 1

proc flop_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell ni $::memories && ![string match ICG* $cell]} { lappend pins $pin }
    }
    if {![llength $pins]} { error "$clock reaches no flops" }
    return $pins
}

proc flop_mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "no clock arrival at [get_full_name $pin]"
        }
        set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    expr {$sum / [llength $pins]}
}

# TREE LEVELS
# Buffers by depth from the clock port, through buffers and clock gates. Only LVT buffers change.
proc tree_levels {clock} {
    set block [ord::get_db_block]
    set front [list [[$block findBTerm $clock] getNet]]
    set levels {}
    set seen {}
    while {[llength $front] && [llength $levels] < $::depth_limit} {
        set level {}
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![regexp {^(BUF|ICG)} $master] || [dict exists $seen [$inst getName]]} continue
                dict set seen [$inst getName] 1
                if {[string match BUF*_ASAP7_75t_L $master]} { lappend level $inst }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        lappend levels $level
        set front $next
    }
    return $levels
}

proc set_flavour {insts vt} {
    foreach inst $insts {
        set name [[$inst getMaster] getName]
        regsub {_ASAP7_75t_(L|R|SL)$} $name "_ASAP7_75t_$vt" name
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} { error "no master $name" }
        $inst swapMaster $master
    }
}

# MEASURE
# A state gives each of the first levels its own threshold voltage: L as built, SL or R. A
# level alone moves the mean by 3 to 17 ps at SS, so combinations land nearer the reference
# than whole runs of levels do.
proc states {depth} {
    if {$depth == 0} { return [list {}] }
    set out {}
    foreach rest [states [expr {$depth - 1}]] {
        foreach vt {L SL R} { lappend out [linsert $rest 0 $vt] }
    }
    return $out
}

proc apply_state {levels state} {
    foreach level $levels vt $state {
        if {$vt ne ""} { set_flavour $level $vt }
    }
}

if {$step eq "measure"} {
    set stream [open $reference_file]
    set reference_text [read $stream]
    close $stream
    set corner $::env(FLOW_CORNER)
    load_libraries [list $corner]
    read_db $flow_dir/5_3_eco.odb
    read_spef $flow_dir/final.spef
    load_constraints constraints/func.sdc 0
    foreach clock {core_clk lane_clk} {
        set pins [flop_pins $clock]
        set levels [tree_levels $clock]
        if {![regexp "\\mmean $corner $clock " $reference_text]} {
            puts [format "trim %s %s %s %.2f" $corner $clock [join [lrepeat [llength $levels] L] .] [flop_mean $pins]]
            continue
        }
        foreach state [states [llength $levels]] {
            apply_state $levels $state
            puts [format "trim %s %s %s %.2f" $corner $clock [join $state .] [flop_mean $pins]]
        }
        apply_state $levels [lrepeat [llength $levels] L]
    }
    puts "clock trim measured"
    exit
}

# APPLY
set reference {}
set stream [open $reference_file]
foreach line [split [read $stream] \n] {
    if {[regexp {^mean (ss|tt|ff) (\S+) ([0-9.]+)$} $line -> corner clock value]} {
        dict set reference $corner $clock $value
    }
}
close $stream

set means {}
foreach corner {ss tt ff} {
    set stream [open $flow_dir/logs/clock_trim_$corner.log]
    foreach line [split [read $stream] \n] {
        if {[regexp {^trim (\S+) (\S+) (\S+) ([0-9.]+)$} $line -> at clock state mean]} {
            dict set means $clock $state $corner $mean
        }
    }
    close $stream
}

load_libraries ss
read_db $flow_dir/5_3_eco.odb
foreach clock {core_clk lane_clk} {
    # A clock without reference means holds no bound on its mean and keeps its tree as built.
    if {![dict exists $reference ss $clock]} {
        puts "clock trim $clock: no reference means, tree left as built"
        continue
    }
    set errors {}
    dict for {state by_corner} [dict get $means $clock] {
        set error 0.0
        foreach corner {ss tt ff} {
            if {![dict exists $reference $corner $clock] || ![dict exists $by_corner $corner]} {
                error "no $corner figure of $clock for state $state"
            }
            set error [expr {max($error, abs([dict get $by_corner $corner] - [dict get $reference $corner $clock]))}]
        }
        dict set errors $state $error
    }
    set built [join [lrepeat [llength [tree_levels $clock]] L] .]
    if {![dict exists $errors $built]} { error "no figures of $clock as built" }
    set best $built
    set best_error [dict get $errors $built]
    set best_changes 0
    if {$best_error > $as_built_bound} {
        dict for {state error} $errors {
            set changes [llength [lsearch -all -not [split $state .] L]]
            if {$error < $best_error - 0.05 || (abs($error - $best_error) <= 0.05 && $changes < $best_changes)} {
                set best $state
                set best_error $error
                set best_changes $changes
            }
        }
    }
    set figures [lmap corner {ss tt ff} { format %.1f [dict get $means $clock $best $corner] }]
    puts [format "clock trim %s: levels %s, means %s ps at SS, TT, FF, at most %.1f ps from the reference" \
        $clock $best [join $figures " / "] $best_error]
    foreach level [tree_levels $clock] vt [split $best .] {
        if {$vt eq "" || $vt eq "L" || ![llength $level]} continue
        puts "clock trim $clock: [llength $level] buffers to $vt"
        set_flavour $level $vt
    }
}

write_db $flow_dir/5_4_clock_trim.odb
puts "clock trim done"
