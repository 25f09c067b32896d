VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tfm_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 867840 1047060 ) ;
COMPONENTS 24 ;
    - u_near sg13g2_sdfrbpq_1 + PLACED ( 50880 49140 ) N ;
    - u_far sg13g2_sdfrbpq_1 + PLACED ( 700800 899640 ) N ;
    - spare_1_tie_0 sg13g2_tielo + PLACED ( 46080 60480 ) N ;
    - spare_1_inverter sg13g2_inv_2 + PLACED ( 48000 60480 ) N ;
    - spare_1_nand sg13g2_nand2_1 + PLACED ( 49920 60480 ) N ;
    - spare_1_nor sg13g2_nor2_1 + PLACED ( 51840 60480 ) N ;
    - spare_1_aoi sg13g2_a21oi_1 + PLACED ( 53760 60480 ) N ;
    - spare_1_tie_1 sg13g2_tielo + PLACED ( 56160 60480 ) N ;
    - spare_1_oai sg13g2_o21ai_1 + PLACED ( 58080 60480 ) N ;
    - spare_1_mux sg13g2_mux2_1 + PLACED ( 46080 64260 ) FS ;
    - spare_1_flop sg13g2_dfrbpq_1 + PLACED ( 50880 64260 ) FS ;
    - spare_1_tie_2 sg13g2_tielo + PLACED ( 63840 64260 ) FS ;
    - spare_1_buffer sg13g2_buf_2 + PLACED ( 65760 64260 ) FS ;
    - spare_2_tie_0 sg13g2_tielo + PLACED ( 696000 903420 ) FS ;
    - spare_2_inverter sg13g2_inv_2 + PLACED ( 697920 903420 ) FS ;
    - spare_2_nand sg13g2_nand2_1 + PLACED ( 699840 903420 ) FS ;
    - spare_2_nor sg13g2_nor2_1 + PLACED ( 701760 903420 ) FS ;
    - spare_2_aoi sg13g2_a21oi_1 + PLACED ( 703680 903420 ) FS ;
    - spare_2_tie_1 sg13g2_tielo + PLACED ( 706080 903420 ) FS ;
    - spare_2_oai sg13g2_o21ai_1 + PLACED ( 708000 903420 ) FS ;
    - spare_2_flop sg13g2_dfrbpq_1 + PLACED ( 696000 907200 ) N ;
    - spare_2_tie_2 sg13g2_tielo + PLACED ( 708960 907200 ) N ;
    - spare_2_buffer sg13g2_buf_2 + PLACED ( 710880 907200 ) N ;
    - stray_inverter sg13g2_inv_1 + PLACED ( 800160 899640 ) N ;
END COMPONENTS
NETS 8 ;
    - spare_1_low_0 ( spare_1_tie_0 L_LO ) ( spare_1_inverter A ) ( spare_1_nand A ) ( spare_1_nand B ) ( spare_1_nor A ) ( spare_1_nor B ) ( spare_1_aoi A1 ) ( spare_1_aoi A2 ) ( spare_1_aoi B1 ) ( spare_1_oai A1 ) + USE SIGNAL ;
    - spare_1_low_1 ( spare_1_tie_1 L_LO ) ( spare_1_oai A2 ) ( spare_1_oai B1 ) ( spare_1_mux A0 ) ( spare_1_mux A1 ) ( spare_1_mux S ) ( spare_1_flop D ) ( spare_1_flop CLK ) ( spare_1_flop RESET_B ) + USE SIGNAL ;
    - spare_1_low_2 ( spare_1_tie_2 L_LO ) ( spare_1_buffer A ) + USE SIGNAL ;
    - spare_2_low_0 ( spare_2_tie_0 L_LO ) ( spare_2_inverter A ) ( spare_2_nand A ) ( spare_2_nor A ) ( spare_2_nor B ) ( spare_2_aoi A1 ) ( spare_2_aoi A2 ) ( spare_2_aoi B1 ) + USE SIGNAL ;
    - spare_2_low_1 ( spare_2_tie_1 L_LO ) ( spare_2_oai A1 ) ( spare_2_oai A2 ) ( spare_2_oai B1 ) ( spare_2_flop D ) ( spare_2_flop CLK ) ( spare_2_flop RESET_B ) + USE SIGNAL ;
    - spare_2_tie_2 ( spare_2_tie_2 L_LO ) ( spare_2_buffer A ) + USE SIGNAL ;
    - patch ( spare_2_inverter Y ) ( stray_inverter A ) + USE SIGNAL ;
    - far_d ( stray_inverter Y ) ( u_far D ) + USE SIGNAL ;
END NETS
END DESIGN
