source flow/settings.tcl
set_thread_count $::env(GLITCH_THREADS)

# LAYOUT AT TT
foreach lef $lef_files { read_lef $lef }
foreach lib [dict get $corner_lib_files tt] { read_liberty $lib }
read_def $flow_dir/final.def
read_spef $flow_dir/final.spef

# The delays must not depend on scan_en, which the simulation holds low anyway, so the case
# analysis of the functional mode is left out. The derates widen timing windows only.
set ::clock_tree_built 1
set ::scan_en_free 1
read_sdc $sdc_file
unset_timing_derate
write_sdf -divider . -no_timestamp -digits 2 $::env(GLITCH_SDF)
