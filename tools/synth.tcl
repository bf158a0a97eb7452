set out [lindex $argv 0]
file mkdir $out

# LIBRARIES
# Slow corner only. Every Vt is offered, and the cell libraries come first because the first
# library sets the time unit (ps); the SRAM views are in ns.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

# CELLS
# Flops must be DFFHQN so that the scan swap to SDFH keeps their polarity. DFFHQx4 has no
# scan twin, and the SDF cells come in only at the scan swap.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}
set_dont_use $dont_use

# RULES
# Registers keep their names, polarity and number, because the layout checks pair them with
# the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $::env(SYNTH_THREADS)
set_reset_inputs {core_rst_n lane_rst_n}

# UNITS
# Each unit stays a module during synthesis for its own cell count. The netlist is written flat.
set units {
    capture_writer bank_crossbar replica_equalizer syndrome_unit
    error_locator search_controller config_engine
}
set_keep_hierarchy -in_place $units

# CLOCK GATES
if {$::env(SYNTH_CLOCK_GATING)} {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16
}

# DESIGN
read_rtl -top porphyry_fac -parameter P=$::env(SYNTH_P) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_dont_touch [get_cells *u_icg]

# PORT GATES
# Each handshake output's reset gate stays one cell, which the layout places at its pin.
set_dont_touch [get_cells *u_port_and]

# REVISION TIES
# The tie cells and their nets are both kept. With the cells alone, the constant still reaches
# the ID multiplexer and the ties drive nothing (review row S2).
set_dont_touch [get_cells *u_revision*]
if {$::env(SYNTH_KEEP_REVISION_NETS)} {
    set_dont_touch [get_nets -hierarchical *u_revision*]
}

synthesize -stages $out/stages

# RESULTS
report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/synth.v
