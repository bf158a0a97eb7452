source flow/settings.tcl

# NETLIST
load_libraries
read_verilog $::env(FLOW_NETLIST)
link_design porphyry_fac
load_constraints

# UNCONSTRAINED ENDPOINTS
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
puts -nonewline $unconstrained
if {[string length [string trim $unconstrained]]} {
    error "the netlist has endpoints that no constraint reaches"
}

# OUTLINE
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
foreach name $region_names {
    puts [format "region %-12s x %8.3f to %8.3f um" $name {*}$region_span($name)]
}

save_stage 2_1_floorplan
