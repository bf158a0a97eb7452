# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set lef_files [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeregfile_128x64.lef \
    $platform/lef/fakeram_256x64.lef]

set lib_files {}
foreach vt {RVT LVT SLVT} {
    lappend lib_files \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend lib_files $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeram_256x64.lib

# The fast corner joins from the clock tree on, for hold, and the typical one in the reports.
# The SRAMs have typical views only, which every corner shares.
set corner_lib_files [dict create \
    ss $lib_files \
    tt [lmap file $lib_files { string map {_SS_ _TT_} $file }] \
    ff [lmap file $lib_files { string map {_SS_ _FF_} $file }]]

set site asap7sc7p5t
set row_height 0.270
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# LAYOUT
# Two products share this flow: the base outline of release 4.0 (FLOW_LAYOUT unset or base) and
# the compact derivative of release 5.0 (FLOW_LAYOUT compact). They differ only in the outline,
# the regions that follow from it, and what is placed by region. The base's figures below are
# computed as in release 4.0, so its layout rebuilds unchanged.
set layout base
if {[info exists ::env(FLOW_LAYOUT)] && $::env(FLOW_LAYOUT) ne ""} { set layout $::env(FLOW_LAYOUT) }
if {$layout ni {base compact}} { error "FLOW_LAYOUT is base or compact, not $layout" }

# RUN
set flow_dir $::env(FLOW_DIR)
set threads 8
set sdc_file constraints/func.sdc

# OUTLINE
# The core is sized for 52% utilization (standard cells, taps and macros over the core) at a
# strip of about 6.2:1. The cell area is fixed at RTL freeze: 4,484.5 um2 of standard cells in
# 2_6_scan_swap.odb (after the scan swap, before placement and repair buffers) and 121.4 um2
# of taps, both at P = 8.
# Widths snap to 0.432 um, a multiple of both the site and the M5 pitch.
set cell_area 4606.0
set bank_width 8.360
set bank_height 33.600
set table_width 16.720
set table_height 42.000
set macro_area [expr {16 * $bank_width * $bank_height + 2 * $table_width * $table_height}]
set utilization 0.52
set aspect 6.2

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {0.432 * round(sqrt($core_area * $aspect) / 0.432)}]
set core_height [expr {2 * $row_height * round($core_area / $core_width / (2 * $row_height))}]
# The compact derivative keeps the base's height and takes the second cluster floorplan's strip,
# 708 sites of 0.432 um: a core of 305.856 x 57.24 um at 60.0% of the same cell and macro area.
if {$layout eq "compact"} {
    set core_width [expr {708 * 0.432}]
    set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
}
set core_margin 2.160
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# REGIONS
# West to east: west end, west bank cluster (pairs 0 to 3), hub, east bank cluster (pairs 4
# to 7), east end. The clusters follow from the pairs, and the rest is shared 25:98:67.
# The shares follow the placed cell area of each region at 50% density. The east end is held
# to the locator and the search controller (about 1,130 um2 after repair), which at the
# estimate's share of 50 would start at 68%.
# Neighbouring pairs stand one gap apart, since banks that abut would join their M1 to M3
# obstructions.
set channel_width 7.904                         ;# pair pitch of 0.432 x 58, gap included
set pair_gap 0.432
set pair_pitch [expr {2 * $bank_width + $channel_width + $pair_gap}]
set cluster_width [expr {4 * $pair_pitch}]
set spare_width [expr {$core_width - 2 * $cluster_width}]
set west_end_width [expr {0.432 * round($spare_width * 25.0 / 190.0 / 0.432)}]
set east_end_width [expr {0.432 * round($spare_width * 67.0 / 190.0 / 0.432)}]
# The compact derivative keeps the pairs and their pitch, so the 48 um come out of the west end,
# hub and east end. The west end keeps the least that holds the trial SRAM and its halo (40
# sites). The hub and east end share the rest 98:67 as in the base: at the base's hub share the
# FFE places at about 50%, and the locator, which stays in the east end with the setting band,
# reaches the syndrome band (below).
if {$layout eq "compact"} {
    set west_end_width [expr {0.432 * 40}]
    set east_end_width [expr {0.432 * round(($spare_width - $west_end_width) * 67.0 / 165.0 / 0.432)}]
}
set hub_width [expr {$spare_width - $west_end_width - $east_end_width}]

set region_names {west_end west_cluster hub east_cluster east_end}
set x $core_margin
foreach name $region_names width [list $west_end_width $cluster_width $hub_width $cluster_width $east_end_width] {
    set region_span($name) [list $x [expr {$x + $width}]]
    set x [expr {$x + $width}]
}
set region_density_limit 0.50
# The compact derivative's core is at 60% of the frozen cell and macro area, so the hub (FFE,
# crossbar output stage, read sequencing) and the east end (locator, setting band, result SRAM)
# cannot stay at 50%. They are held to the global placement's own target density, 55%, past
# which a region is packed tighter than the placer spreads the rest; run 54 ended at 50.6% and
# 53.3%.
if {$layout eq "compact"} {
    array set region_density_bound {hub 0.55 east_end 0.55}
}

# MACROS
# Banks stand in one row at mid-height and the table SRAMs are centred too, with y snapped to
# the M4 pitch so that their pins sit on tracks.
set bank_y [expr {$core_margin + 0.048 * round(($core_height - $bank_height) / 2 / 0.048)}]
set table_y [expr {$core_margin + 0.048 * round(($core_height - $table_height) / 2 / 0.048)}]
set macro_halo_x 0.540
set macro_halo_y 0.540

# PINS
set pin_layer_north_south M5
set pin_length 0.240

# POWER
set pdn_m5_pitch 5.400
set pdn_m6_pitch 5.400
set pdn_m7_pitch 21.600
set pdn_m8_pitch 20.000
set pdn_macro_m5_pitch 2.160
set pdn_cut_pitch 0.078
set pdn_macro_halo 0.200

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# PLACEMENT
set place_density 0.55

# Units with a place of their own in the strip: instance patterns and boxes {x0 y0 x1 y1} in um.
# A cell takes the first region that names it. The setting output registers keep to a band of
# 22 rows along their pins at the south edge of the east end. The bands north of the bank row
# hold the configuration engine (west, along its pins) and the syndrome unit (east); the east
# end holds the error locator and the search controller.
set north_band [list [expr {$bank_y + $bank_height + $macro_halo_y}] [expr {$core_margin + $core_height}]]
set setting_band [list $core_margin [expr {$core_margin + 5.940}]]
set unit_regions [list \
    setting_band {u_search.set_data* u_search.set_lane* u_search.set_valid_reg* u_search.u_valid_gate.* port_reset_inverter_setting} \
        [list [lindex $region_span(east_end) 0] [lindex $setting_band 0] [lindex $region_span(east_end) 1] [lindex $setting_band 1]] \
    config_band {u_config.*} [list [lindex $region_span(west_cluster) 0] [lindex $north_band 0] [lindex $region_span(west_cluster) 1] [lindex $north_band 1]] \
    syndrome_band {u_syndrome.*} [list [lindex $region_span(east_cluster) 0] [lindex $north_band 0] [lindex $region_span(east_cluster) 1] [lindex $north_band 1]] \
    east_end {u_locator.* u_search.*} [list [lindex $region_span(east_end) 0] $core_margin [lindex $region_span(east_end) 1] [expr {$core_margin + $core_height}]]]
# Registers of the search controller whose data come from and go to the west of the strip stay
# out of the east end: the trial SRAM's write data, address and enables (from the configuration
# engine's host table writes and the search's fetch index, to the trial SRAM in the west end),
# and the host table's read data and valid (to the configuration engine). Held in the east end
# they brought 50 um2 there and ran their wires twice along the strip; with the locator grown at
# 800 ps the east end reached 51.1% (run 48).
set unit_region_free {u_search.trial_ram_* u_search.host_table_read_*}
# In the compact derivative the syndrome unit and the error locator share one region, the
# syndrome band and the east end, so that the locator's syndrome window can sit beside the
# syndrome unit that fills it, and the east end keeps below 55%. The search controller has no
# region but its setting band. Its links run to the locator, the result SRAM and the setting
# band in the east, and to the trial SRAM and the configuration engine in the west, and held in
# the east end it would take that region to 63%. A region is a fence for other cells, so it
# must not cover the capture writers and crossbar in the clusters' south bands and channels.
if {$layout eq "compact"} {
    set east_logic [list \
        [list [lindex $region_span(east_cluster) 0] [lindex $north_band 0] [lindex $region_span(east_cluster) 1] [lindex $north_band 1]] \
        [list [lindex $region_span(east_end) 0] $core_margin [lindex $region_span(east_end) 1] [expr {$core_margin + $core_height}]]]
    set unit_regions [lreplace $unit_regions end-5 end east_logic {u_syndrome.* u_locator.*} $east_logic]
}
set max_wire_length 80                          ;# um, long unit-to-unit wires get repeaters

# Inverters of the port reset branches
set port_reset_master INVx4_ASAP7_75t_R

# SPARES
# Clusters of spare cells for metal-only changes, placed after global placement. Every
# cluster holds one cell of each kind, a tie cell for their inputs and a scan flop of each
# clock domain that it lists. Cells are RVT at the smallest drive that the flow allows.
set spare_kinds {
    inv INVx1 buf BUFx2 nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2
    aoi21 AOI21x1 oai21 OAI21x1 aoi22 AOI22x1 oai22 OAI22x1
    ao21 AO21x1 oa21 OA21x2 ao31 AO31x2 oa31 OA31x2 xor2 XOR2x1
}
set spare_flop_master SDFHx1
set spare_tie_master TIELOx1
set spare_vt R

# Cluster centres {name domains x y}, in um. The configuration band gets five clusters, the
# south bands one under each pair and the channels one each with a flop of either domain. The
# hub's north edge holds the scan ports, whose buffers feed lane flops. The east end takes
# three, as its density is nearest the limit.
set south_band_y [expr {($core_margin + $bank_y) / 2}]
set north_band_y [expr {([lindex $north_band 0] + [lindex $north_band 1]) / 2}]
set bank_middle_y [expr {$bank_y + $bank_height / 2}]
proc pair_channel_x {pair} {
    set cluster [expr {$pair < 4 ? "west_cluster" : "east_cluster"}]
    expr {[lindex $::region_span($cluster) 0] + ($pair % 4) * $::pair_pitch + $::bank_width + $::channel_width / 2}
}
set spare_clusters [list [list west_end {core_clk} [expr {$core_margin + $table_width / 2 + 2}] [expr {($table_y + $table_height + $core_margin + $core_height) / 2}]]]
for {set index 0} {$index < 5} {incr index} {
    set x [expr {[lindex $region_span(west_cluster) 0] + ($index + 0.5) * $cluster_width / 5}]
    lappend spare_clusters [list config_$index {core_clk} $x $north_band_y]
}
for {set index 0} {$index < 4} {incr index} {
    set x [expr {[lindex $region_span(east_cluster) 0] + ($index + 0.5) * $cluster_width / 4}]
    lappend spare_clusters [list syndrome_$index {core_clk} $x $north_band_y]
}
for {set pair 0} {$pair < 8} {incr pair} {
    lappend spare_clusters [list south_$pair {lane_clk} [pair_channel_x $pair] $south_band_y]
    lappend spare_clusters [list channel_$pair {core_clk lane_clk} [pair_channel_x $pair] $bank_middle_y]
}
foreach column {0 1} {
    set x [expr {[lindex $region_span(hub) 0] + ($column + 0.5) * $hub_width / 2}]
    lappend spare_clusters [list hub_south_$column {core_clk} $x [expr {$bank_y + 2}]]
    lappend spare_clusters [list hub_north_$column {core_clk} $x [expr {$bank_y + $bank_height - 2}]]
}
set hub_middle_x [expr {([lindex $region_span(hub) 0] + [lindex $region_span(hub) 1]) / 2}]
lappend spare_clusters [list hub_lane {lane_clk} $hub_middle_x $south_band_y] [list hub_scan {lane_clk} $hub_middle_x $north_band_y]
set east_logic_x [expr {([lindex $region_span(east_end) 0] + [lindex $region_span(east_end) 1] - $table_width) / 2}]
lappend spare_clusters \
    [list east_end_south {core_clk} [expr {[lindex $region_span(east_end) 1] - $table_width - 6}] $south_band_y] \
    [list east_end_middle {core_clk} $east_logic_x $bank_middle_y] \
    [list east_end_north {core_clk} $east_logic_x $north_band_y]

# Largest distance, centre to centre and along x plus y, from any logic cell to the nearest
# spare of each kind that serves its clock domain. Combinational spares serve either domain.
set spare_distance_goal 45.0                    ;# um

# ROUTING LAYERS
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# ROUTING
set routing_adjustment 0.25                      ;# share of each layer's tracks held back
set hold_margin 10                              ;# ps

# Hold repair may buffer the scan enables of the spare flops, which the constraints give a
# minimum delay from scan_en (port skew in shift). It inserts buffers and sizes no flop.
proc repair_hold {args} {
    keep_spare_flops 0
    repair_timing -hold -hold_margin $::hold_margin {*}$args
}

# Each threshold voltage has its own implant, so each gets fill of its own flavour.
set fill_masters {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_masters ${cell}_ASAP7_75t_$vt }
}

# SCAN
set scan_chains 16
set lockup_master DLLx1_ASAP7_75t_R

# LOADING AND SAVING
# Stages hand the layout on as a database. The DEF serves sign-off and pictures.
proc load_libraries {{corners {}}} {
    foreach lef $::lef_files { read_lef $lef }
    if {$corners eq ""} {
        foreach lib $::lib_files { read_liberty $lib }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [dict get $::corner_lib_files $corner] { read_liberty -corner $corner $lib }
    }
}

proc load_constraints {{sdc ""} {scan_free 1}} {
    if {$sdc eq ""} { set sdc $::sdc_file }
    set ::scan_en_free $scan_free
    with_output_to_variable messages { read_sdc $sdc }
    puts -nonewline $messages
    if {[regexp {STA-0363|STA-0473|not found|does nothing} $messages]} {
        error "the constraints name objects that do not exist"
    }
    source $::platform/setRC.tcl
    set_dont_use $::dont_use
}

proc load_stage {name args} {
    load_libraries
    read_db $::flow_dir/$name.odb
    load_constraints {*}$args
}

# Slow and fast corner together, for hold repair from the clock tree on.
proc load_stage_corners {name args} {
    load_libraries {ss ff}
    read_db $::flow_dir/$name.odb
    load_constraints {*}$args
}

# The spare flops stay free for the tree builder, which refuses kept sinks, but repair must not
# size them: at 800 ps the placement repair took two of them, each at the end of a chain's wire,
# to SDFHx2 (run 44), off the spare mix. Each repair stage keeps them while it runs.
proc keep_spare_flops {keep} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_*_flop_* [$inst getName]]} {
            $inst setDoNotTouch $keep
            incr count
        }
    }
    if {$count == 0} { error "no spare flops found" }
}

proc save_stage {name {def 0}} {
    write_db $::flow_dir/$name.odb
    if {$def} { write_def $::flow_dir/$name.def }
}

set_thread_count $threads
