set "::so::activity(core_clk)" {2e+09 0.5}
set "::so::activity(lane_clk)" {1.6e+09 0.5}
set "::so::activity(u_alpha.table_data\[0\]\$_DFF_P_.QN)" {1e+06 0.9}
set "::so::activity(u_alpha.table_data\[1\]\$_DFF_P_.QN)" {0 1}
set "::so::activity(u_alpha.count\[0\]\$_DFF_P_.QN)" {5e+08 0.5}
set "::so::activity(u_alpha.state\[0\]\$_DFF_P_.QN)" {2e+06 0.5}
set "::so::activity(u_beta.word\[0\]\$_DFF_P_.QN)" {4e+08 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
