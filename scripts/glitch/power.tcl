source flow/settings.tcl
set_thread_count $::env(GLITCH_THREADS)

# LAYOUT AT TT
foreach lef $lef_files { read_lef $lef }
foreach lib [dict get $corner_lib_files tt] { read_liberty $lib }
read_def $flow_dir/final.def
read_spef $flow_dir/final.spef
set ::clock_tree_built 1
set ::scan_en_free 0
read_sdc $sdc_file

# ACTIVITY
read_saif -scope $::env(GLITCH_SCOPE) $::env(GLITCH_SAIF)
report_activity_annotation
report_power

# POWER BY INSTANCE
set table [open $::env(GLITCH_POWER) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [sta::network_leaf_instances] {
    set values [sta::instance_power $instance [sta::cmd_scene]]
    puts $table [join [list [get_full_name $instance] [get_property $instance ref_name] {*}$values] \t]
}
close $table
puts "GLITCH POWER TABLE [llength [sta::network_leaf_instances]] instances"
