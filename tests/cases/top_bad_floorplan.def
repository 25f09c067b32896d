VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN greenstone_tfm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3640800 1867320 ) ;
COMPONENTS 6 ;
    - u_partition_0 tfm_partition + FIXED ( 24960 718200 ) N ;
    - u_partition_1 tfm_partition + FIXED ( 932640 718200 ) N ;
    - u_partition_2 tfm_partition + FIXED ( 1860480 718200 ) N ;
    - u_partition_3 tfm_partition + FIXED ( 2768160 718200 ) N ;
    - g_bank\[0\].u_bank.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 72480 427140 ) N ;
    - g_bank\[2\].u_bank.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 72480 58880 ) S ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 0 ) ( 150 1000 )
        + PLACED ( 1820400 500 ) N ;
    - img_valid + NET img_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 500 )
        + PLACED ( 2400000 500 ) N ;
    - fire_valid + NET fire_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 500 100 )
        + PLACED ( 500 300000 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) + USE CLOCK ;
    - img_valid ( PIN img_valid ) + USE SIGNAL ;
    - fire_valid ( PIN fire_valid ) + USE SIGNAL ;
END NETS
END DESIGN
