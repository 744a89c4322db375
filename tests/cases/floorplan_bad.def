# Floorplan check: a layout that breaks each rule
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN keflavik_dpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1030 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 37530 FS DO 1030 BY 1 STEP 54 0 ;
TRACKS X 16 DO 937 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 625 STEP 64 LAYER M7 ;
COMPONENTS 6 ;
    - u_delay0.u_ram fakeram_256x64 + PLACED ( 30000 2160 ) S ;
    - u_delay0.rd\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 29000 2160 ) N ;
    - u_delay0.rd\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L ;
    - u_lane_rx0.write_gray\[0\]$_DFFE_PP_ DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 2160 ) N ;
    - u_lane_rx0.g_write_gray_sync\[0\].u_sync.sync_stage1$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 37530 ) FS ;
    - clkbuf_lane0 BUFx4_ASAP7_75t_L + PLACED ( 15000 20000 ) N ;
END COMPONENTS
PINS 4 ;
    - lane_clk0 + NET lane_clk0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 10000 ) N ;
    - lane0_data[0] + NET lane0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 30000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 51000 42 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 2000 2160 ) ( 2000 37800 ) ;
END SPECIALNETS
REGIONS 1 ;
    - lane_rx0 ( 2160 2160 ) ( 12160 20000 ) ;
END REGIONS
NETS 5 ;
    - lane_clk0 ( PIN lane_clk0 ) ( clkbuf_lane0 A ) + USE CLOCK ;
    - clknet_lane0 ( clkbuf_lane0 Y ) ( u_lane_rx0.write_gray\[0\]$_DFFE_PP_ CLK ) + USE CLOCK ;
    - lane0_data[0] ( PIN lane0_data[0] ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_delay0.rd\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
