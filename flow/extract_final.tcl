source flow/settings.tcl
foreach lef $lef_files { read_lef $lef }
read_def $flow_dir/5_3_eco.def

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance. The platform's RC settings give them in
# kilohms for the timer's estimates, and the extractor reads them in ohms from the layers.
set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    }
}
close $rc_file
foreach via {V1 V2 V3 V4 V5 V6 V7 V8} {
    if {[[[ord::get_db_tech] findLayer $via] getResistance] <= 0} { error "cut $via has no resistance" }
}

# EXTRACTION
# One RC model serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final.spef
