set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                 asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeram_256x64.lef] {
    read_lef $platform/lef/$lef
}
read_def $flow_dir/final.def

# The new cells and the nets that were routed again, highlighted, in a window around each pair
# of new cells. Fill and supplies are left out.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set nets {}
foreach inst [$block getInsts] {
    if {![string match eco1_* [$inst getName]]} continue
    gui::highlight_inst [$inst getName] 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] 1 }
    }
}
foreach name [dict keys $nets] { gui::highlight_net $name 1 }

foreach {name pattern} {valid eco1_valid_* id eco1_id_*} {
    set x 0
    set y 0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + double($inst_x) / $dbu}]
        set y [expr {$y + double($inst_y) / $dbu}]
        incr count
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    save_image -width 1200 -area [list [expr {$x - 12}] [expr {$y - 8}] [expr {$x + 12}] [expr {$y + 8}]] \
        -display_option {Instances/Physical/* false} \
        -display_option {Nets/Signal false} \
        -display_option {Nets/Clock false} \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        [file normalize $flow_dir/eco1_$name.png]
}
exit
