source flow/settings.tcl
load_stage 2_4_taps

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, trunks on M7 and M8. The M8 trunks are the
# block's supply pins. Vias above M6 take a cut pitch of 78 nm, since the default arrays break
# the via spacing rule there.
define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pdn_m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch $pdn_m7_pitch -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch $pdn_m8_pitch -offset 4.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $pdn_cut_pitch $pdn_cut_pitch]
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch [list $pdn_cut_pitch $pdn_cut_pitch]

# MACRO GRID
# The SRAMs' supply pins are M4 bars along the macro. M5 straps over each macro reach them.
# The grid's halo stays inside the rows' keep-out, so the rails next to a macro keep their vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY MX R180} \
    -halo [list $pdn_macro_halo $pdn_macro_halo $pdn_macro_halo $pdn_macro_halo] \
    -cells {fakeregfile_128x64 fakeram_256x64}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_macro_m5_pitch -offset 1.000
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# CHECKS
# Every supply pin must be on its net, and each net must hang together from its pins.
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr open
        }
    }
}
if {$open} { error "$open supply pins are not connected" }
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_5_pdn
