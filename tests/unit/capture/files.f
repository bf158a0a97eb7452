../../../rtl/porphyry_pkg.sv
../../../rtl/clock_gate.sv
../../../rtl/bit_synchronizer.sv
../../../rtl/reset_synchronizer.sv
../../../rtl/capture_bank.sv
../../../rtl/capture_writer.sv
../../../rtl/bank_crossbar.sv
../../../sim/fakeregfile_128x64.sv
../../../sim/asap7_cells.sv
capture_tb.sv
