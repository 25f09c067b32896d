VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tfm_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 867840 1099980 ) ;
ROW ROW_0 CoreSite 3840 3780 N DO 1792 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 3840 7560 FS DO 1792 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_accumulator.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIRM ( 3840 904860 ) FS ;
    - u_ctrl.stray sg13g2_inv_1 + PLACED ( 400000 900000 ) N ;
    - chain_flop sg13g2_sdfrbpq_1 + PLACED ( 400000 3780 ) N ;
END COMPONENTS
PINS 4 ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 500 )
        + PLACED ( 200000 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 500 )
        + PLACED ( 100000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -100 0 ) ( 100 500 )
        + PLACED ( 430000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 500 )
        + PLACED ( 440000 0 ) N ;
END PINS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_flop SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
