source flow/settings.tcl

# One corner a session, because with several loaded every view gets the slow clock-to-output.
set corner $::env(FLOW_CORNER)
set work_dir $::env(VIEW_WORK_DIR)
set ::clock_tree_built 1
load_libraries [list $corner]
read_db $flow_dir/final.odb

# The model is written from the functional constraints without the input driving cell, since
# write_timing_model counts it into every arc. The level above puts its own drivers.
set sdc [open constraints/func.sdc]
set text [read $sdc]
close $sdc
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set model_sdc $work_dir/func_model_$corner.sdc
set sdc [open $model_sdc w]
puts $sdc $text
close $sdc
load_constraints $model_sdc 0

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
read_spef $::env(VIEW_SPEF)
write_timing_model -corner $corner -library_name porphyry_fac_$corner $::env(VIEW_LIB)
