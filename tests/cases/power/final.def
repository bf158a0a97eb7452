VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN power_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 50000 ) ;
COMPONENTS 19 ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - u_alpha.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 2000 1000 ) N ;
    - u_alpha.table_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - u_alpha.table_data\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 5000 1000 ) N ;
    - u_alpha.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 7000 1000 ) N ;
    - u_alpha.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 9000 1000 ) N ;
    - u_alpha._10_ NAND2x1_ASAP7_75t_R + PLACED ( 11000 1000 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 12000 1000 ) N ;
    - clkbuf_0_lane_clk BUFx4_ASAP7_75t_R + PLACED ( 1000 1270 ) FS ;
    - u_beta.word\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 1270 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 4000 1270 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 5000 1270 ) FS ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 6000 1270 ) FS ;
    - u_ram.u_sram fakeram_256x64 + FIXED ( 20000 5000 ) N ;
    - u_beta._3_ INVx1_ASAP7_75t_R + PLACED ( 7000 1270 ) FS ;
    - spare_one_inv INVx1_ASAP7_75t_R + PLACED ( 8000 1270 ) FS ;
    - _20_ TIELOx1_ASAP7_75t_R + PLACED ( 9000 1270 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 10000 1270 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 11000 1270 ) FS ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 240 )
        + PLACED ( 1000 0 ) N ;
    - lane_clk + NET lane_clk + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 2000 0 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 3000 0 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 4000 0 ) N ;
END PINS
NETS 17 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK
      + ROUTED M4 ( 1000 0 ) ( * 1000 ) ;
    - clk_core_leaf ( clkbuf_0_core_clk Y ) ( u_alpha.u_gate.u_icg CLK )
      ( u_alpha.table_data\[0\]$_DFF_P_ CLK ) ( u_alpha.table_data\[1\]$_DFF_P_ CLK )
      ( u_alpha.count\[0\]$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M4 ( 1000 1000 ) ( 7000 * ) ;
    - clk_core_gated ( u_alpha.u_gate.u_icg GCLK ) ( u_alpha.state\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - lane_clk ( PIN lane_clk ) ( clkbuf_0_lane_clk A ) + USE CLOCK ;
    - clk_lane_leaf ( clkbuf_0_lane_clk Y ) ( u_beta.word\[0\]$_DFF_P_ CLK ) ( u_ram.u_sram clk ) + USE CLOCK ;
    - din ( PIN din ) ( input1 A ) ( u_alpha._10_ B ) + USE SIGNAL ;
    - data_in ( input1 Y ) ( u_alpha.table_data\[0\]$_DFF_P_ D ) ( u_alpha.table_data\[1\]$_DFF_P_ D )
      ( u_beta.word\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - count_d ( u_alpha._10_ Y ) ( u_alpha.count\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - count_q ( u_alpha.count\[0\]$_DFF_P_ QN ) ( u_alpha._10_ A ) ( u_alpha.state\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - zero ( _20_ L ) ( u_alpha.u_gate.u_icg SE ) ( u_alpha.table_data\[0\]$_DFF_P_ SE )
      ( u_alpha.table_data\[1\]$_DFF_P_ SE ) ( u_alpha.count\[0\]$_DFF_P_ SE )
      ( u_alpha.state\[0\]$_DFF_P_ SE ) ( spare_one_inv A ) + USE SIGNAL ;
    - word_q ( u_beta.word\[0\]$_DFF_P_ QN ) ( hold1 A ) + USE SIGNAL ;
    - hold_mid ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - ram_wd ( hold2 Y ) ( u_ram.u_sram wd_in\[0\] ) + USE SIGNAL ;
    - table_q1 ( u_alpha.table_data\[1\]$_DFF_P_ QN ) ( hold3 A ) + USE SIGNAL ;
    - dout ( hold3 Y ) ( PIN dout ) + USE SIGNAL ;
    - ram_rd ( u_ram.u_sram rd_out\[0\] ) ( u_beta._3_ A ) + USE SIGNAL ;
    - enable ( u_beta._3_ Y ) ( u_alpha.u_gate.u_icg ENA ) + USE SIGNAL ;
END NETS
END DESIGN
