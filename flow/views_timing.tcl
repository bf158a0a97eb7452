source flow/settings.tcl

# One corner a session, because with several loaded every view gets the slow clock-to-output.
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set work_dir $::env(VIEW_WORK_DIR)
set ::clock_tree_built 1
load_libraries [list $corner]
read_db $flow_dir/final.odb

# The wires come first, because the port budgets count from the clock's arrival at the
# registers, which the constraints measure when they are read.
read_spef $flow_dir/final.spef

# The model is written from the mode's constraints without the input driving cell, since
# write_timing_model counts it into every arc. The level above puts its own drivers.
set sdc [open constraints/$mode.sdc]
set text [read $sdc]
close $sdc
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set model_sdc $work_dir/model_${mode}_$corner.sdc
set sdc [open $model_sdc w]
puts $sdc $text
close $sdc
load_constraints $model_sdc 0

# RESETS
# In the functional mode each reset input is bounded by set_max_delay to the first stage of
# its synchronizer and has no hold check. write_timing_model leaves out a bound with -to and
# would show the port as a setup check on its clock, so the model holds no arc for it and the
# level above carries the bound. Stop if a reset reaches anything but its bound.
if {$mode eq "func"} {
    foreach port {core_rst_n lane_rst_n} {
        set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100 -endpoint_path_count 1]
        if {![llength $ends]} { error "$port reaches no register" }
        foreach end $ends {
            if {![$end is_path_delay]} { error "$port reaches [get_full_name [get_property $end endpoint]] outside its bound" }
        }
        set_false_path -setup -from [get_ports $port]
    }
}

write_timing_model -corner $corner -library_name porphyry_fac_${mode}_$corner $::env(VIEW_LIB)
