VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxlane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 60480 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 59130 FS DO 520 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_mem_0 fakeregfile_32x46 + FIXED ( 9720 42120 ) FS ;
    - u_mem_1 fakeregfile_32x46 + FIXED ( 16524 42120 ) FN ;
    - u_mem_2 fakeregfile_32x46 + FIXED ( 23220 42120 ) FS ;
    - rx_flop SDFHx1_ASAP7_75t_R + PLACED ( 5400 10800 ) N ;
    - core_flop SDFHx1_ASAP7_75t_R + PLACED ( 5400 54000 ) N ;
    - out_buffer BUFx2_ASAP7_75t_R + PLACED ( 8100 54000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 59130 ) FS ;
END COMPONENTS
PINS 8 ;
    - rx_clk + NET rx_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 3006 0 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 4014 60480 ) S ;
    - phy_rxdata[0] + NET phy_rxdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 6030 60480 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 7038 60480 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 8046 60480 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 9054 60480 ) S ;
    - mk_flag + NET core_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 10062 60480 ) S ;
    - lvl_low + NET core_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 11070 60480 ) S ;
END PINS
NETS 8 ;
    - rx_clk ( PIN rx_clk ) ( rx_flop CLK ) ( u_mem_0 wclk ) ( u_mem_1 wclk ) ( u_mem_2 wclk ) ;
    - core_clk ( PIN core_clk ) ( core_flop CLK ) ( u_mem_0 rclk ) ( u_mem_1 rclk ) ( u_mem_2 rclk ) ;
    - phy_rxdata[0] ( PIN phy_rxdata[0] ) ( rx_flop D ) ;
    - scan_en ( PIN scan_en ) ( rx_flop SE ) ( core_flop SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( rx_flop SI ) ;
    - rx_q ( rx_flop QN ) ( core_flop SI ) ( core_flop D ) ;
    - core_q ( PIN mk_flag ) ( PIN lvl_low ) ( core_flop QN ) ( out_buffer A )
      ( u_mem_0 ren_in ) ( u_mem_1 ren_in ) ( u_mem_2 ren_in ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( out_buffer Y ) ;
END NETS
END DESIGN
