VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 CoreSite 0 0 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 43 ;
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
    - DECAP_0 sg13g2_decap_4 + PLACED ( 9600 0 ) N ;
    - DECAP_1 sg13g2_decap_4 + PLACED ( 11520 0 ) N ;
    - DECAP_2 sg13g2_decap_4 + PLACED ( 13440 0 ) N ;
    - DECAP_3 sg13g2_decap_4 + PLACED ( 15360 0 ) N ;
    - DECAP_4 sg13g2_decap_4 + PLACED ( 17280 0 ) N ;
    - DECAP_5 sg13g2_decap_4 + PLACED ( 19200 0 ) N ;
    - DECAP_6 sg13g2_decap_4 + PLACED ( 21120 0 ) N ;
    - DECAP_7 sg13g2_decap_4 + PLACED ( 23040 0 ) N ;
    - DECAP_8 sg13g2_decap_4 + PLACED ( 24960 0 ) N ;
    - DECAP_9 sg13g2_decap_4 + PLACED ( 26880 0 ) N ;
    - DECAP_10 sg13g2_decap_4 + PLACED ( 28800 0 ) N ;
    - DECAP_11 sg13g2_decap_4 + PLACED ( 30720 0 ) N ;
    - DECAP_12 sg13g2_decap_4 + PLACED ( 32640 0 ) N ;
    - DECAP_13 sg13g2_decap_4 + PLACED ( 34560 0 ) N ;
    - DECAP_14 sg13g2_decap_4 + PLACED ( 36480 0 ) N ;
    - DECAP_15 sg13g2_decap_4 + PLACED ( 38400 0 ) N ;
    - FILL_40320 sg13g2_fill_1 + PLACED ( 40320 0 ) N ;
    - FILL_40800 sg13g2_fill_1 + PLACED ( 40800 0 ) N ;
    - FILL_41280 sg13g2_fill_1 + PLACED ( 41280 0 ) N ;
    - FILL_41760 sg13g2_fill_1 + PLACED ( 41760 0 ) N ;
    - FILL_42240 sg13g2_fill_1 + PLACED ( 42240 0 ) N ;
    - FILL_42720 sg13g2_fill_1 + PLACED ( 42720 0 ) N ;
    - FILL_43200 sg13g2_fill_1 + PLACED ( 43200 0 ) N ;
    - FILL_43680 sg13g2_fill_1 + PLACED ( 43680 0 ) N ;
    - FILL_44160 sg13g2_fill_1 + PLACED ( 44160 0 ) N ;
    - FILL_44640 sg13g2_fill_1 + PLACED ( 44640 0 ) N ;
    - FILL_45120 sg13g2_fill_1 + PLACED ( 45120 0 ) N ;
    - FILL_45600 sg13g2_fill_1 + PLACED ( 45600 0 ) N ;
    - FILL_46080 sg13g2_fill_1 + PLACED ( 46080 0 ) N ;
    - FILL_46560 sg13g2_fill_1 + PLACED ( 46560 0 ) N ;
    - FILL_47040 sg13g2_fill_1 + PLACED ( 47040 0 ) N ;
    - FILL_47520 sg13g2_fill_1 + PLACED ( 47520 0 ) N ;
    - u_loose sg13g2_inv_1 ;
END COMPONENTS
END DESIGN
