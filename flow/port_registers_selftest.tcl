source flow/settings.tcl
source flow/port_registers.tcl

# TEST DESIGN
# Two registers launch to data_out, the far one through four buffers so that it always has the
# worst path. reset_n enters a two-flop synchronizer bounded as the block's resets are, and the
# second stage drives ready_out.
set folder $::env(SELFTEST_DIR)
file mkdir $folder
set netlist [open $folder/port_registers.v w]
puts $netlist {module port_selftest (clock, reset_n, data_in, data_out, ready_out);
  input clock, reset_n, data_in;
  output data_out, ready_out;
  wire captured, near, far_0, far_1, far_2, far_3, far_4, first, second;
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clock), .D(data_in), .QN(captured));
  DFFHQNx1_ASAP7_75t_R launch_near (.CLK(clock), .D(captured), .QN(near));
  DFFHQNx1_ASAP7_75t_R launch_far (.CLK(clock), .D(captured), .QN(far_0));
  BUFx2_ASAP7_75t_R far_buffer_1 (.A(far_0), .Y(far_1));
  BUFx2_ASAP7_75t_R far_buffer_2 (.A(far_1), .Y(far_2));
  BUFx2_ASAP7_75t_R far_buffer_3 (.A(far_2), .Y(far_3));
  BUFx2_ASAP7_75t_R far_buffer_4 (.A(far_3), .Y(far_4));
  AND2x2_ASAP7_75t_R data_gate (.A(near), .B(far_4), .Y(data_out));
  DFFHQNx1_ASAP7_75t_R sync_first (.CLK(clock), .D(reset_n), .QN(first));
  DFFHQNx1_ASAP7_75t_R sync_second (.CLK(clock), .D(first), .QN(second));
  INVx1_ASAP7_75t_R ready_inverter (.A(second), .Y(ready_out));
endmodule}
close $netlist

set constraints [open $folder/port_registers.sdc w]
puts $constraints {create_clock -name core_clk -period 800 [get_ports clock]
set_input_delay 400 -clock core_clk [get_ports {data_in reset_n}]
set_output_delay 400 -clock core_clk [get_ports {data_out ready_out}]
set_max_delay 800 -ignore_clock_latency -from [get_ports reset_n] -to [get_pins sync_first/D]
set_false_path -hold -from [get_ports reset_n]}
close $constraints

load_libraries
read_verilog $folder/port_registers.v
link_design port_selftest
read_sdc $folder/port_registers.sdc

# CHECK
set memories {}
set found [port_registers {data_in reset_n data_out ready_out}]
set flops [lsort [dict keys [dict get $found flops]]]
set expected {capture/CLK launch_far/CLK launch_near/CLK sync_second/CLK}
if {$flops ne $expected} { error "port registers self-test: found {$flops}, expected {$expected}" }
puts "port registers self-test: passed"
