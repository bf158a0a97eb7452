source flow/settings.tcl
load_libraries
read_db $flow_dir/5_2_route.odb

# The wires are extracted in a session of their own and handed on as SPEF, because extraction
# drops the router's patches from the database.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/5_2_route.spef
