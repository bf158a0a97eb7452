source flow/settings.tcl
load_libraries
read_db $flow_dir/final.odb

# Every layer that the block uses is closed over its whole area. The M8 obstruction that this
# writes over the straps is dropped afterwards, and the straps stay as the supply pins.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
