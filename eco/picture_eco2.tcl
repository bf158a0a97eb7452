set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                 asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeram_256x64.lef] {
    read_lef $platform/lef/$lef
}
read_def $flow_dir/final.def

# The spares in use and the revision tie in one colour, the unused spares of their cluster in
# another, and the nets that were routed again. Fill, supplies and other nets are left out.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set used {}
foreach line [split [read [open eco/used_spares.txt]] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} { lappend used $line }
}
lappend used {u_config.u_revision.g_bit\[0\].u_high} {u_config.u_revision.g_bit\[0\].u_low}
foreach name $used {
    if {[$block findInst $name] eq "NULL"} { error "no cell $name" }
    gui::highlight_inst $name 0
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_config_4_* $name] && $name ni $used} { gui::highlight_inst $name 2 }
}
set nets [split [string trim [read [open $flow_dir/rerouted_nets.txt]]] \n]
foreach name $nets {
    if {[$block findNet $name] eq "NULL"} { error "no net $name" }
    gui::highlight_net $name 1
}

set options {
    -display_option {Instances/Physical/* false}
    -display_option {Nets/Signal false}
    -display_option {Nets/Clock false}
    -display_option {Nets/Power false}
    -display_option {Nets/Ground false}
}
# Cluster 4 of the configuration band with the revision ties, and the band from the queue
# entries to the search_done buffer.
save_image -width 1200 -area {104 46 120 58} {*}$options [file normalize $flow_dir/eco2_cluster.png]
save_image -width 1600 -area {55 40 185 62} {*}$options [file normalize $flow_dir/eco2_band.png]
foreach picture {eco2_cluster eco2_band} {
    if {![file exists $flow_dir/$picture.png]} { error "no picture $picture.png" }
}
exit
