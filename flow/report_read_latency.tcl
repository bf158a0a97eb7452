source flow/final_timing.tcl

# One corner a session, in the functional mode with scan held off, on the final wires.
set corner $::env(FLOW_CORNER)
load_final_timing func $corner

proc pins {pattern} {
    set found [get_pins -quiet $pattern]
    if {![llength $found]} { error "no pins match $pattern" }
    return $found
}

proc worst_slack {from to delay} {
    set slacks [lmap path [find_timing_paths -from $from -to $to -path_delay $delay] { get_property $path slack }]
    if {![llength $slacks]} { return none }
    return [format %.1f [tcl::mathfunc::min {*}$slacks]]
}

# READ PATH STAGES
# Bank b is read through pair b mod 8, as its low bank below 8 and its high bank from 8 on.
# The pair's read enable also gates the bank's read clock, so the gate's enable counts as a
# bank input beside the SRAM's own.
set request [pins {u_crossbar.request_*/CLK}]
set output [pins {u_crossbar.read_data[*/D}]
puts "read latency corner $corner"
for {set bank 0} {$bank < 16} {incr bank} {
    set pair [expr {$bank % 8}]
    set side [expr {$bank / 8}]
    set pair_cells "u_crossbar.g_pair\[$pair\]"
    set bank_cells "g_bank\[$bank\].u_bank"

    set address_inputs [concat [pins "$pair_cells.read_address*/D"] [pins "$pair_cells.read_enable\[$side\]*/D"]]
    set address_clocks [concat [pins "$pair_cells.read_address*/CLK"] [pins "$pair_cells.read_enable\[$side\]*/CLK"]]
    set bank_inputs [concat [pins "$bank_cells.u_sram/raddr_in*"] [pins "$bank_cells.u_sram/ren_in"] \
        [pins "$bank_cells.u_read_gate.*/ENA"]]
    set bank_clock [pins "$bank_cells.u_sram/rclk"]
    set data_inputs [pins "$pair_cells.data*/D"]
    set data_clocks [pins "$pair_cells.data*/CLK"]

    foreach {stage from to} [list request $request $address_inputs address $address_clocks $bank_inputs \
                                 sram $bank_clock $data_inputs return $data_clocks $output] {
        puts [format "bank %d stage %s corner %s: setup %s ps, hold %s ps (%d from, %d to)" $bank $stage $corner \
            [worst_slack $from $to max] [worst_slack $from $to min] [llength $from] [llength $to]]
    }
}
puts "read latency done"
