source flow/settings.tcl

# One corner a session, in the functional mode with scan held off, on the final wires.
set corner $::env(FLOW_CORNER)
if {$corner ni [dict keys $corner_lib_files]} { error "unknown corner '$corner'" }
set ::clock_tree_built 1
load_libraries [list $corner]
read_db $flow_dir/final.odb

# The wires come first, because the port budgets count from the clock's arrival at the
# registers, which the constraints measure when they are read.
read_spef $flow_dir/final.spef
load_constraints constraints/func.sdc 0

set memories {fakeregfile_128x64 fakeram_256x64}

# The resets have no port budget: each is bounded to its synchronizer without clock latency.
set interfaces {
    capture {cap_valid cap_start cap_data[*]}
    setting {set_valid set_ready set_data[*] set_lane[*]}
    configuration {cfg_in_valid cfg_in_ready cfg_in_data[*] cfg_out_valid cfg_out_ready cfg_out_data[*]}
    scan {scan_in[*] scan_out[*]}
}

# Midway between the early and the late arrival of the rising edge, as the port budgets take it.
# The 5% derates widen each side by about 5% of this figure.
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc figures {pins} {
    set times [lmap pin $pins { latency $pin }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

proc print_group {what clock group pins} {
    if {![llength $pins]} { error "$what $clock $group: no clock pins found" }
    lassign [figures $pins] mean least most
    puts [format "%s %s %s %s: %d pins, mean %.1f ps, least %.1f ps, most %.1f ps" \
        $what $::corner $clock $group [llength $pins] $mean $least $most]
    return $mean
}

proc reference {pin} { get_property [get_cells -of_objects $pin] ref_name }

puts "clock insertion corner $corner"

# SINKS
# Clock gates pass the clock on and are no sinks. Lockup latches are not edge triggered. The
# SRAM write clocks have only checks and no arc to an output, so the memories' clock pins are
# taken from the cells.
foreach clock {core_clk lane_clk} {
    set flops {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [reference $pin]
        if {$cell ni $memories && ![string match ICG* $cell]} { lappend flops $pin }
    }
    set falling [all_registers -fall_clock $clock -edge_triggered -clock_pins]
    if {[llength $falling]} { error "$clock: [llength $falling] registers on the falling edge" }
    set flop_mean($clock) [print_group sinks $clock flops $flops]
}

set memory_cells [get_cells -filter "ref_name =~ fake*" *]
if {[llength $memory_cells] != 18} { error "[llength $memory_cells] SRAMs found, not 18" }
set memory_pins {core_clk {} lane_clk {}}
foreach pin [get_pins -of_objects $memory_cells -filter "is_clock == 1"] {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[llength $clocks] != 1 || ![dict exists $memory_pins $clocks]} {
        error "[get_full_name $pin] is clocked by '$clocks'"
    }
    dict lappend memory_pins $clocks $pin
}
foreach clock {core_clk lane_clk} {
    print_group sinks $clock srams [dict get $memory_pins $clock]
}

# PORT REGISTERS
# Clock gates on port paths (cfg_out_ready reaches a load enable) are counted apart.
source flow/port_registers.tcl

set all_ports {}
foreach {interface ports} $interfaces {
    set registers [port_registers $ports]
    if {![dict exists $registers flops]} { error "interface $interface: no port registers found" }
    dict for {kind pins} $registers {
        set by_clock {}
        dict for {name entry} $pins {
            lassign $entry clock pin
            dict lappend by_clock $clock $pin
            if {$kind eq "flops"} { dict set all_ports $clock $name $pin }
        }
        dict for {clock pins} $by_clock {
            print_group ports $clock "$interface $kind" $pins
        }
    }
}

# Skew of the port registers of each clock, and their farthest distance from the mean of its
# flops, which is where the budgets count from.
foreach clock {core_clk lane_clk} {
    set pins [dict values [dict get $all_ports $clock]]
    lassign [figures $pins] mean least most
    set off [expr {max($most - $flop_mean($clock), $flop_mean($clock) - $least)}]
    puts [format "port skew %s %s: %d registers, skew %.1f ps, farthest %.1f ps from the flop mean" \
        $corner $clock [llength $pins] [expr {$most - $least}] $off]
}
puts "clock insertion done"
