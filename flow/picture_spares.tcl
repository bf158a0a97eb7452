set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                 asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeram_256x64.lef] {
    read_lef $platform/lef/$lef
}
read_def $flow_dir/final.def

# Spare cells in one colour, the revision tie cells in another, over the placed cells without
# wires, fill or supplies.
set block [ord::get_db_block]
set spares 0
set ties 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} {
        gui::highlight_inst $name 0
        incr spares
    } elseif {[string match u_config.u_revision.* $name]} {
        gui::highlight_inst $name 1
        incr ties
    }
}
if {!$spares || $ties != 16} { error "found $spares spare cells and $ties revision ties" }

set options {
    -display_option {Instances/Physical/* false}
    -display_option {Nets/* false}
    -display_option {Layers/* false}
}
set die [$block getDieArea]
save_image -width 1600 -area [list 0 0 [expr {double([$die xMax]) / [$block getDefUnits]}] [expr {double([$die yMax]) / [$block getDefUnits]}]] \
    {*}$options [file normalize $flow_dir/spares.png]

# The revision ties, close up.
set x 0
set y 0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
    if {![string match u_config.u_revision.* [$inst getName]]} continue
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + double($inst_x) / $dbu / 16}]
    set y [expr {$y + double($inst_y) / $dbu / 16}]
}
save_image -width 1200 -area [list [expr {$x - 15}] [expr {$y - 8}] [expr {$x + 15}] [expr {$y + 8}]] {*}$options \
    [file normalize $flow_dir/revision.png]
foreach picture {spares revision} {
    if {![file exists $flow_dir/$picture.png]} { error "no picture $picture.png" }
}
exit
