set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                 asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeram_256x64.lef] {
    read_lef $platform/lef/$lef
}
# The router's database does not load here, so the picture comes from the DEF.
read_def $flow_dir/3_4_repair.def

# Cells and pins only; the grid would hide them.
save_image -width 2400 -display_option {Layers/* false} -display_option {Nets/* false} \
    [file normalize $flow_dir/placed.png]
