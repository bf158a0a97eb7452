source flow/settings.tcl

# One mode and corner a session, on the final wires, as sign-off times them.
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set ::clock_tree_built 1
load_libraries [list $corner]
read_db $flow_dir/final.odb

# The wires come first, because the port budgets count from the clock's arrival at the
# registers, which the constraints measure when they are read.
read_spef $flow_dir/final.spef

# The timing model is written without the input driving cell, so the ports are read the same
# way: set_driving_cell is made a no-op while the constraints are read, which leaves every
# input and clock port with no delay and a slew of 0. The output loads stay as set.
rename set_driving_cell driving_cell_unused
proc set_driving_cell {args} {}
load_constraints constraints/$mode.sdc 0
rename set_driving_cell {}
rename driving_cell_unused set_driving_cell

# With reconvergence pessimism off, the slack of every path to an output port follows its
# arrival, so the worst slack is the latest or earliest arrival. Input figures do not use it,
# and it is turned on again for the least period.
sta::set_crpr_enabled 0

proc ps {seconds} { expr {$seconds * 1e12} }

proc sorted_ports {ports} {
    lsort -dictionary -index 0 [lmap port $ports { list [get_full_name $port] $port }]
}

# Gates beside a path with two inputs on one net, which the timer switches together. Each is
# given with those pins and whether they share a product term of the cell's function (a sum
# of products only). Where they do, the model writer gives the gate a faster output slew than
# the timer, so the comparison has to know of it.
proc joint_gates {end} {
    set gates {}
    set entry ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "input"} {
            set entry [get_property $pin lib_pin_name]
            continue
        }
        if {$entry eq "" || [get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        set nets [dict create]
        foreach input [get_pins -of_objects $cell -filter "direction==input"] {
            set net [get_nets -of_objects $input]
            if {$net ne ""} { dict lappend nets [get_full_name $net] [get_property $input lib_pin_name] }
        }
        set function [string map {" " ""} [get_property [get_property $pin liberty_port] function]]
        dict for {net pins} $nets {
            if {[llength $pins] < 2 || $entry in $pins} continue
            set term apart
            if {![regexp {\([^()]*\+} $function]} {
                foreach product [split [string map {( "" ) ""} $function] +] {
                    set names [split $product *]
                    if {[llength [lmap name $pins { if {$name in $names} { set name } else continue }]] == [llength $pins]} {
                        set term same
                    }
                }
            }
            lappend gates [list [get_full_name $cell] [get_property $cell ref_name] [join $pins ,] $term]
        }
        set entry ""
    }
    return $gates
}

proc check_records {port edge delay} {
    set found {}
    set worst [dict create]
    set ends [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
        set points [get_property $end points]
        set data [expr {[get_property $end arrival] - [get_property [lindex $points 0] arrival]}]
        set endpoint [get_full_name [get_property $end endpoint]]
        if {[$end is_path_delay]} {
            set limit [expr {[get_property $end required] + [ps [$end margin]]}]
            set start [get_property [lindex $points 0] arrival]
            lappend found [list bound $delay $edge [format "%.2f %.2f %.2f %.2f" $limit $start $data [ps [$end margin]]] $endpoint]
            continue
        }
        if {![$end is_check]} {
            error "$port reaches $endpoint by a path that is neither a register check nor a bound"
        }
        set clock [get_name [get_property $end endpoint_clock]]
        set latency [ps [$end target_clk_delay]]
        set library [ps [$end margin]]
        if {$delay eq "max"} {
            set value [expr {$data - $latency + $library}]
        } else {
            set value [expr {$latency - $data + $library}]
        }
        lappend found [list [expr {$delay eq "max" ? "setup" : "hold"}] $clock $edge $value $endpoint {}]
        if {![dict exists $worst $clock] || $value > [lindex [dict get $worst $clock] 0]} {
            dict set worst $clock [list $value [expr {[llength $found] - 1}] $end]
        }
    }

    # The path ends are gone after the next search, so the gates are found here.
    dict for {clock best} $worst {
        lassign $best value position end
        lset found $position 5 [joint_gates $end]
    }
    return $found
}

set report [open $::env(BOUNDARY_REPORT) w]
puts $report "boundary porphyry_fac mode $mode corner $corner"

# INPUT PORTS
# Setup: data delay from the port (late) less the capture clock's delay from its port to the
# register (early), plus the library setup time. Hold: clock delay (late) less data delay
# (early), plus the library hold time. Clock uncertainty and the input delays are left out,
# as the model leaves them out. The worst register is taken for each clock and port edge.
# A bound (set_max_delay) is printed as its limit, the arrival that the constraints put at the
# port, the data delay to the register and its setup time.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set input_count 0
foreach pair [sorted_ports [all_inputs]] {
    lassign $pair port port_object
    if {$port in $clock_ports} continue
    incr input_count
    set records {}
    foreach edge {rise fall} {
        foreach delay {max min} { lappend records {*}[check_records $port_object $edge $delay] }
    }
    if {![llength $records]} {
        puts $report "unchecked $port"
        continue
    }
    set worst [dict create]
    foreach record $records {
        if {[lindex $record 0] eq "bound"} {
            puts $report "bound $port [join [lrange $record 1 end]]"
            continue
        }
        lassign $record check clock edge value endpoint gates
        set key [list $check $clock $edge]
        if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $value $endpoint $gates]
        }
    }
    foreach key [lsort [dict keys $worst]] {
        lassign $key check clock edge
        lassign [dict get $worst $key] value endpoint gates
        puts $report [format "%s %s %s %s %.2f %s" $check $port $clock $edge $value $endpoint]
        foreach gate $gates { puts $report "joint $port $check $clock $edge [join $gate]" }
    }
}

# OUTPUT PORTS
# Clock-to-output: the latest and earliest arrival at the port after the launching clock's
# edge at its own port, through the clock tree, the register and the logic, into the load
# that the constraints set.
set output_count 0
foreach pair [sorted_ports [all_outputs]] {
    lassign $pair port port_object
    incr output_count
    set any 0
    foreach edge {rise fall} {
        foreach delay {max min} {
            set ends [find_timing_paths -${edge}_to $port_object -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} continue
            set end [lindex $ends 0]
            set clock [get_property $end startpoint_clock]
            if {$clock eq "" || [get_name $clock] ne [get_name [get_property $end endpoint_clock]]} {
                error "$port is reached from another clock, whose launching edge is not measured here"
            }
            set period [ps [$clock period]]
            set launch [expr {[ps [$end target_clk_time]] - ($delay eq "max" ? $period : 0)}]
            set value [expr {[get_property $end arrival] - $launch}]
            set from [get_full_name [get_property $end startpoint]]
            puts $report [format "clock_to_output %s %s %s %s %.2f %s" $port [get_name $clock] $delay $edge $value $from]
            set any 1
        }
    }
    if {!$any} { puts $report "unchecked $port" }
}

# CLOCK PORTS
# Clock tree delay from each clock port to the register clock pins, the earliest early and
# the latest late arrival, and the shortest period that the block's own paths allow.
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    foreach source [get_property [get_clocks $clock] sources] { puts $report "clock $clock [get_full_name $source]" }
    with_output_to_variable text { report_clock_latency -clock $clock -digits 2 }
    set edge ""
    set found 0
    foreach line [split $text \n] {
        if {[regexp {^(rise|fall) -> } $line -> edge]} continue
        if {$edge ne "" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> early late]} {
            puts $report [format "latency %s min %s %.2f" $clock $edge $early]
            puts $report [format "latency %s max %s %.2f" $clock $edge $late]
            incr found
        }
    }
    if {$found != 2} { error "no clock latency read for $clock" }
}
sta::set_crpr_enabled 1
with_output_to_variable text { report_clock_min_period }
set periods [regexp -all -inline {(\S+) period_min = (-?[\d.]+)} $text]
if {![llength $periods]} { error "no least period read" }
foreach {whole clock period} $periods { puts $report "period $clock $period" }

# The same without reconvergence pessimism removal, the most that a model of the block may ask.
sta::set_crpr_enabled 0
with_output_to_variable text { report_clock_min_period }
set periods [regexp -all -inline {(\S+) period_min = (-?[\d.]+)} $text]
if {![llength $periods]} { error "no least period without reconvergence read" }
foreach {whole clock period} $periods { puts $report "period_pessimistic $clock $period" }
sta::set_crpr_enabled 1

puts $report "end inputs $input_count outputs $output_count"
close $report
