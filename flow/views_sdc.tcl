source flow/settings.tcl

# The constraints of one mode as sign-off reads them (scan held off in func), written out
# resolved so that the level above needs none of the files they source.
set ::clock_tree_built 1
load_libraries
read_db $flow_dir/final.odb

# The port budgets count from the clock's mean arrival at the registers, measured on the final
# wires at the slow corner.
read_spef $flow_dir/final.spef
load_constraints constraints/$::env(FLOW_MODE).sdc 0
write_sdc -digits 4 $::env(VIEW_SDC)
