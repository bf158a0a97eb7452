source flow/settings.tcl

# The constraints of one mode as sign-off reads them (scan held off in func), written out
# resolved so that the level above needs none of the files they source.
set ::clock_tree_built 1
load_libraries
read_db $flow_dir/final.odb
load_constraints constraints/$::env(FLOW_MODE).sdc 0
write_sdc -digits 4 $::env(VIEW_SDC)
