source flow/settings.tcl
load_libraries
read_db $flow_dir/final.odb

# Every layer that the block uses is closed over its whole area, M8 with the supply straps
# too, so the level above routes across the block on M9 only and meets the pins at the edge.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
