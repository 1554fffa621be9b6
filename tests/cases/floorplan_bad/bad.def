VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gnss_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 400000 0 ) ( 400000 281250 ) ( 0 281250 ) ( 0 625000 ) ( 1000000 625000 ) ( 1000000 0 ) ;
ROW ROW_1 CoreSite 410000 7560 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 100000 100000 N DO 10 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - u_fft.u_fft_ram0.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 450000 300000 ) E ;
    - u_fft.u_fft_ram1.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 550000 10000 ) FS ;
    - u_fft.u_fft_ram2.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 550000 240000 ) N ;
    - u_capture.u_capture_ram0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 100000 420000 ) FS ;
    - notch_cell sg13g2_inv_1 + PLACED ( 100000 100000 ) N ;
    - halo_cell sg13g2_inv_1 + PLACED ( 548000 203000 ) N ;
    - row_flop_1 sg13g2_sdfrbpq_1 + PLACED ( 410000 7560 ) N ;
    - row_flop_2 sg13g2_sdfrbpq_1 + PLACED ( 430000 7560 ) N ;
    - row_flop_3 sg13g2_dfrbpq_1 + PLACED ( 450000 7560 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 500160 624640 ) N ;
    - trigger + NET trigger + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 700320 624640 ) N ;
    - timestamp[0] + NET timestamp[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 999640 600180 ) N ;
    - fe_clk + NET fe_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 300000 281610 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 500220 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
        + FIXED ( 420000 2000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -2000 -2000 ) ( 2000 2000 )
        + FIXED ( 700000 300000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 100000 ) ( 1000000 100000 )
      NEW TopMetal2 2000 + SHAPE STRIPE ( 500000 300000 ) ( 900000 300000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 700000 290000 ) ( 700000 620000 ) ;
END SPECIALNETS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( row_flop_1 Q ) + USE SIGNAL ;
END NETS
END DESIGN
