VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 CoreSite 0 0 N DO 1000 BY 1 STEP 480 0 ;
COMPONENTS 25 ;
    - u_0 sg13g2_inv_1 + PLACED ( 0 0 ) N ;
    - u_1 sg13g2_inv_1 + PLACED ( 960 0 ) N ;
    - u_2 sg13g2_inv_1 + PLACED ( 1920 0 ) N ;
    - u_3 sg13g2_inv_1 + PLACED ( 2880 0 ) N ;
    - u_4 sg13g2_inv_1 + PLACED ( 3840 0 ) N ;
    - u_5 sg13g2_inv_1 + PLACED ( 4800 0 ) N ;
    - u_6 sg13g2_inv_1 + PLACED ( 5760 0 ) N ;
    - u_7 sg13g2_inv_1 + PLACED ( 6720 0 ) N ;
    - u_8 sg13g2_inv_1 + PLACED ( 7680 0 ) N ;
    - u_9 sg13g2_inv_1 + PLACED ( 8640 0 ) N ;
    - u_10 sg13g2_inv_1 + PLACED ( 9600 0 ) N ;
    - u_11 sg13g2_inv_1 + PLACED ( 10560 0 ) N ;
    - u_12 sg13g2_inv_1 + PLACED ( 11520 0 ) N ;
    - u_13 sg13g2_inv_1 + PLACED ( 12480 0 ) N ;
    - u_14 sg13g2_inv_1 + PLACED ( 13440 0 ) N ;
    - u_15 sg13g2_inv_1 + PLACED ( 14400 0 ) N ;
    - u_16 sg13g2_inv_1 + PLACED ( 15360 0 ) N ;
    - u_17 sg13g2_inv_1 + PLACED ( 16320 0 ) N ;
    - u_18 sg13g2_inv_1 + PLACED ( 17280 0 ) N ;
    - u_19 sg13g2_inv_1 + PLACED ( 18240 0 ) N ;
    - spare_0_tie0 sg13g2_tielo + PLACED ( 48000 0 ) N ;
    - spare_0_0 sg13g2_nand2_1 + PLACED ( 50000 0 ) N ;
    - spare_0_1 sg13g2_inv_1 + PLACED ( 52000 0 ) N ;
    - spare_1_tie0 sg13g2_tielo + PLACED ( 298080 0 ) N ;
    - spare_1_0 sg13g2_nand2_1 + PLACED ( 300000 0 ) N ;
END COMPONENTS
NETS 4 ;
    - spare_0_low0 ( spare_0_tie0 L_LO ) ( spare_0_0 A ) ( u_1 A ) + USE SIGNAL ;
    - spare_1_low0 ( spare_1_tie0 L_LO ) ( spare_1_0 A ) ( spare_1_0 B ) + USE SIGNAL ;
    - n_eco_0 ( u_19 Y ) ( spare_0_1 A ) + USE SIGNAL ;
    - n_eco_1 ( spare_0_1 Y ) ( u_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
