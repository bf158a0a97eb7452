source flow/settings.tcl

# Each clock's mean arrival at its flops is brought back near the reference release's by a
# change of threshold voltage in whole levels of its tree, root first. The cells keep their
# size, pins and place, so the routed wires and their extraction stay valid. The cluster is
# balanced to the reference means, and sign-off times the ports from the block's own.
#
# A session for each corner measures every state (no change, or the first 1 to 4 levels taken
# to SLVT or to RVT), and a last session takes for each clock the state whose largest distance
# from the reference over the three corners is least. A clock that the reference leaves out
# (core_clk from release 4.0, whose grade changed) is measured and left as built.
set step $::env(CLOCK_TRIM_STEP)
set reference_file $::env(CLOCK_TRIM_REFERENCE)
set depth_limit 4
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
if {$step eq "measure"} {
    set corner $::env(FLOW_CORNER)
    load_libraries [list $corner]
    read_db $flow_dir/5_3_eco.odb
    read_spef $flow_dir/final.spef
    load_constraints constraints/func.sdc 0
    foreach clock {core_clk lane_clk} {
        set pins [flop_pins $clock]
        set levels [tree_levels $clock]
        puts [format "trim %s %s none 0 %.2f" $corner $clock [flop_mean $pins]]
        foreach vt {SL R} {
            set changed {}
            set depth 0
            foreach level $levels {
                incr depth
                set_flavour $level $vt
                lappend changed {*}$level
                puts [format "trim %s %s %s %d %.2f" $corner $clock $vt $depth [flop_mean $pins]]
            }
            set_flavour $changed L
        }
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
        if {[regexp {^trim (\S+) (\S+) (\S+) (\d+) ([0-9.]+)$} $line -> at clock vt depth mean]} {
            dict set means $clock "$vt $depth" $corner $mean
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
    set best ""
    set best_error 1e9
    dict for {state by_corner} [dict get $means $clock] {
        set error 0.0
        foreach corner {ss tt ff} {
            if {![dict exists $reference $corner $clock] || ![dict exists $by_corner $corner]} {
                error "no $corner figure of $clock for state $state"
            }
            set error [expr {max($error, abs([dict get $by_corner $corner] - [dict get $reference $corner $clock]))}]
        }
        if {$error < $best_error - 0.05 || ($state eq "none 0" && $error <= $best_error + 0.05)} {
            set best $state
            set best_error $error
        }
    }
    lassign $best vt depth
    set figures [lmap corner {ss tt ff} { format %.1f [dict get $means $clock $best $corner] }]
    puts [format "clock trim %s: %s %s, means %s ps at SS, TT, FF, at most %.1f ps from the reference" \
        $clock $vt $depth [join $figures " / "] $best_error]
    if {$vt ne "none"} {
        set levels [tree_levels $clock]
        foreach level [lrange $levels 0 [expr {$depth - 1}]] {
            puts "clock trim $clock: [llength $level] buffers to $vt"
            set_flavour $level $vt
        }
    }
}

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
puts "clock trim done"
