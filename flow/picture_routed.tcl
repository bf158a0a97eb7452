set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                 asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeram_256x64.lef] {
    read_lef $platform/lef/$lef
}
read_def $flow_dir/final.def

# Signal wires on M4 to M7 over the macros, without cells, fill and supplies, which would hide
# the traffic along the strip.
save_image -width 2400 \
    -display_option {Instances/StdCells/* false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {Layers/M3 false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    [file normalize $flow_dir/routed.png]
