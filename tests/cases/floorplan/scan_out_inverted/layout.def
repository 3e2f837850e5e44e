VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hummock ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2600000 2600000 ) ;
ROW ROW_0 CoreSite 360000 360000 N DO 3916 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 360000 363780 FS DO 3916 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 360000 2236220 N DO 3916 BY 1 STEP 480 0 ;
COMPONENTS 42 ;
    - u_pad_link_a_data_0 sg13g2_IOPadIn + PLACED ( 140000 400000 ) FW ;
    - u_pad_ret_data_0 sg13g2_IOPadOut16mA + PLACED ( 2280000 400000 ) FE ;
    - u_core.u_scan_out_0.u_cell sg13g2_mux2_2 + PLACED ( 2000000 400000 ) N ;
    - u_core.chain0_reg0 sg13g2_sdfrbpq_1 + PLACED ( 500000 400000 ) N ;
    - u_core.chain0_reg1 sg13g2_sdfrbpq_1 + PLACED ( 600000 400000 ) N ;
    - u_pad_link_a_data_1 sg13g2_IOPadIn + PLACED ( 140000 600000 ) FW ;
    - u_pad_ret_data_1 sg13g2_IOPadOut16mA + PLACED ( 2280000 600000 ) FE ;
    - u_core.u_scan_out_1.u_cell sg13g2_mux2_2 + PLACED ( 2000000 600000 ) N ;
    - u_core.chain1_reg0 sg13g2_sdfrbpq_1 + PLACED ( 500000 600000 ) N ;
    - u_core.chain1_reg1 sg13g2_sdfrbpq_1 + PLACED ( 600000 600000 ) N ;
    - u_pad_link_a_data_2 sg13g2_IOPadIn + PLACED ( 140000 800000 ) FW ;
    - u_pad_ret_data_2 sg13g2_IOPadOut16mA + PLACED ( 2280000 800000 ) FE ;
    - u_core.u_scan_out_2.u_cell sg13g2_mux2_2 + PLACED ( 2000000 800000 ) N ;
    - u_core.chain2_reg0 sg13g2_sdfrbpq_1 + PLACED ( 500000 800000 ) N ;
    - u_core.chain2_reg1 sg13g2_sdfrbpq_1 + PLACED ( 600000 800000 ) N ;
    - hold8977 sg13g2_dlygate4sd3_1 + PLACED ( 2050000 800000 ) N ;
    - scan_out_inverter sg13g2_inv_1 + PLACED ( 2090000 800000 ) N ;
    - u_pad_link_a_data_3 sg13g2_IOPadIn + PLACED ( 140000 1000000 ) FW ;
    - u_pad_ret_data_3 sg13g2_IOPadOut16mA + PLACED ( 2280000 1000000 ) FE ;
    - u_core.u_scan_out_3.u_cell sg13g2_mux2_2 + PLACED ( 2000000 1000000 ) N ;
    - u_core.chain3_reg0 sg13g2_sdfrbpq_1 + PLACED ( 500000 1000000 ) N ;
    - u_core.chain3_reg1 sg13g2_sdfrbpq_1 + PLACED ( 600000 1000000 ) N ;
    - u_pad_link_a_data_4 sg13g2_IOPadIn + PLACED ( 140000 1200000 ) FW ;
    - u_pad_ret_data_4 sg13g2_IOPadOut16mA + PLACED ( 2280000 1200000 ) FE ;
    - u_core.u_scan_out_4.u_cell sg13g2_mux2_2 + PLACED ( 2000000 1200000 ) N ;
    - u_core.chain4_reg0 sg13g2_sdfrbpq_1 + PLACED ( 500000 1200000 ) N ;
    - u_core.chain4_reg1 sg13g2_sdfrbpq_1 + PLACED ( 600000 1200000 ) N ;
    - u_pad_link_a_data_5 sg13g2_IOPadIn + PLACED ( 140000 1400000 ) FW ;
    - u_pad_ret_data_5 sg13g2_IOPadOut16mA + PLACED ( 2280000 1400000 ) FE ;
    - u_core.u_scan_out_5.u_cell sg13g2_mux2_2 + PLACED ( 2000000 1400000 ) N ;
    - u_core.chain5_reg0 sg13g2_sdfrbpq_1 + PLACED ( 500000 1400000 ) N ;
    - u_core.chain5_reg1 sg13g2_sdfrbpq_1 + PLACED ( 600000 1400000 ) N ;
    - u_pad_link_a_data_6 sg13g2_IOPadIn + PLACED ( 140000 1600000 ) FW ;
    - u_pad_ret_data_6 sg13g2_IOPadOut16mA + PLACED ( 2280000 1600000 ) FE ;
    - u_core.u_scan_out_6.u_cell sg13g2_mux2_2 + PLACED ( 2000000 1600000 ) N ;
    - u_core.chain6_reg0 sg13g2_sdfrbpq_1 + PLACED ( 500000 1600000 ) N ;
    - u_core.chain6_reg1 sg13g2_sdfrbpq_1 + PLACED ( 600000 1600000 ) N ;
    - u_pad_link_a_data_7 sg13g2_IOPadIn + PLACED ( 140000 1800000 ) FW ;
    - u_pad_ret_data_7 sg13g2_IOPadOut16mA + PLACED ( 2280000 1800000 ) FE ;
    - u_core.u_scan_out_7.u_cell sg13g2_mux2_2 + PLACED ( 2000000 1800000 ) N ;
    - u_core.chain7_reg0 sg13g2_sdfrbpq_1 + PLACED ( 500000 1800000 ) N ;
    - u_core.chain7_reg1 sg13g2_sdfrbpq_1 + PLACED ( 600000 1800000 ) N ;
END COMPONENTS
NETS 50 ;
    - link_a_data[0] ( PIN link_a_data[0] ) ( u_pad_link_a_data_0 pad ) + USE SIGNAL ;
    - ret_data[0] ( PIN ret_data[0] ) ( u_pad_ret_data_0 pad ) + USE SIGNAL ;
    - ret_out_0 ( u_core.u_scan_out_0.u_cell X ) ( u_pad_ret_data_0 c2p ) + USE SIGNAL ;
    - scan_0_0 ( u_pad_link_a_data_0 p2c ) ( u_core.chain0_reg0 SCD ) + USE SIGNAL ;
    - scan_0_1 ( u_core.chain0_reg0 Q ) ( u_core.chain0_reg1 SCD ) + USE SIGNAL ;
    - scan_0_out ( u_core.chain0_reg1 Q ) ( u_core.u_scan_out_0.u_cell A1 ) + USE SIGNAL ;
    - link_a_data[1] ( PIN link_a_data[1] ) ( u_pad_link_a_data_1 pad ) + USE SIGNAL ;
    - ret_data[1] ( PIN ret_data[1] ) ( u_pad_ret_data_1 pad ) + USE SIGNAL ;
    - ret_out_1 ( u_core.u_scan_out_1.u_cell X ) ( u_pad_ret_data_1 c2p ) + USE SIGNAL ;
    - scan_1_0 ( u_pad_link_a_data_1 p2c ) ( u_core.chain1_reg0 SCD ) + USE SIGNAL ;
    - scan_1_1 ( u_core.chain1_reg0 Q ) ( u_core.chain1_reg1 SCD ) + USE SIGNAL ;
    - scan_1_out ( u_core.chain1_reg1 Q ) ( u_core.u_scan_out_1.u_cell A1 ) + USE SIGNAL ;
    - link_a_data[2] ( PIN link_a_data[2] ) ( u_pad_link_a_data_2 pad ) + USE SIGNAL ;
    - ret_data[2] ( PIN ret_data[2] ) ( u_pad_ret_data_2 pad ) + USE SIGNAL ;
    - ret_out_2_0 ( u_core.u_scan_out_2.u_cell X ) ( hold8977 A ) + USE SIGNAL ;
    - ret_out_2_1 ( hold8977 X ) ( scan_out_inverter A ) + USE SIGNAL ;
    - ret_out_2 ( scan_out_inverter Y ) ( u_pad_ret_data_2 c2p ) + USE SIGNAL ;
    - scan_2_0 ( u_pad_link_a_data_2 p2c ) ( u_core.chain2_reg0 SCD ) + USE SIGNAL ;
    - scan_2_1 ( u_core.chain2_reg0 Q ) ( u_core.chain2_reg1 SCD ) + USE SIGNAL ;
    - scan_2_out ( u_core.chain2_reg1 Q ) ( u_core.u_scan_out_2.u_cell A1 ) + USE SIGNAL ;
    - link_a_data[3] ( PIN link_a_data[3] ) ( u_pad_link_a_data_3 pad ) + USE SIGNAL ;
    - ret_data[3] ( PIN ret_data[3] ) ( u_pad_ret_data_3 pad ) + USE SIGNAL ;
    - ret_out_3 ( u_core.u_scan_out_3.u_cell X ) ( u_pad_ret_data_3 c2p ) + USE SIGNAL ;
    - scan_3_0 ( u_pad_link_a_data_3 p2c ) ( u_core.chain3_reg0 SCD ) + USE SIGNAL ;
    - scan_3_1 ( u_core.chain3_reg0 Q ) ( u_core.chain3_reg1 SCD ) + USE SIGNAL ;
    - scan_3_out ( u_core.chain3_reg1 Q ) ( u_core.u_scan_out_3.u_cell A1 ) + USE SIGNAL ;
    - link_a_data[4] ( PIN link_a_data[4] ) ( u_pad_link_a_data_4 pad ) + USE SIGNAL ;
    - ret_data[4] ( PIN ret_data[4] ) ( u_pad_ret_data_4 pad ) + USE SIGNAL ;
    - ret_out_4 ( u_core.u_scan_out_4.u_cell X ) ( u_pad_ret_data_4 c2p ) + USE SIGNAL ;
    - scan_4_0 ( u_pad_link_a_data_4 p2c ) ( u_core.chain4_reg0 SCD ) + USE SIGNAL ;
    - scan_4_1 ( u_core.chain4_reg0 Q ) ( u_core.chain4_reg1 SCD ) + USE SIGNAL ;
    - scan_4_out ( u_core.chain4_reg1 Q ) ( u_core.u_scan_out_4.u_cell A1 ) + USE SIGNAL ;
    - link_a_data[5] ( PIN link_a_data[5] ) ( u_pad_link_a_data_5 pad ) + USE SIGNAL ;
    - ret_data[5] ( PIN ret_data[5] ) ( u_pad_ret_data_5 pad ) + USE SIGNAL ;
    - ret_out_5 ( u_core.u_scan_out_5.u_cell X ) ( u_pad_ret_data_5 c2p ) + USE SIGNAL ;
    - scan_5_0 ( u_pad_link_a_data_5 p2c ) ( u_core.chain5_reg0 SCD ) + USE SIGNAL ;
    - scan_5_1 ( u_core.chain5_reg0 Q ) ( u_core.chain5_reg1 SCD ) + USE SIGNAL ;
    - scan_5_out ( u_core.chain5_reg1 Q ) ( u_core.u_scan_out_5.u_cell A1 ) + USE SIGNAL ;
    - link_a_data[6] ( PIN link_a_data[6] ) ( u_pad_link_a_data_6 pad ) + USE SIGNAL ;
    - ret_data[6] ( PIN ret_data[6] ) ( u_pad_ret_data_6 pad ) + USE SIGNAL ;
    - ret_out_6 ( u_core.u_scan_out_6.u_cell X ) ( u_pad_ret_data_6 c2p ) + USE SIGNAL ;
    - scan_6_0 ( u_pad_link_a_data_6 p2c ) ( u_core.chain6_reg0 SCD ) + USE SIGNAL ;
    - scan_6_1 ( u_core.chain6_reg0 Q ) ( u_core.chain6_reg1 SCD ) + USE SIGNAL ;
    - scan_6_out ( u_core.chain6_reg1 Q ) ( u_core.u_scan_out_6.u_cell A1 ) + USE SIGNAL ;
    - link_a_data[7] ( PIN link_a_data[7] ) ( u_pad_link_a_data_7 pad ) + USE SIGNAL ;
    - ret_data[7] ( PIN ret_data[7] ) ( u_pad_ret_data_7 pad ) + USE SIGNAL ;
    - ret_out_7 ( u_core.u_scan_out_7.u_cell X ) ( u_pad_ret_data_7 c2p ) + USE SIGNAL ;
    - scan_7_0 ( u_pad_link_a_data_7 p2c ) ( u_core.chain7_reg0 SCD ) + USE SIGNAL ;
    - scan_7_1 ( u_core.chain7_reg0 Q ) ( u_core.chain7_reg1 SCD ) + USE SIGNAL ;
    - scan_7_out ( u_core.chain7_reg1 Q ) ( u_core.u_scan_out_7.u_cell A1 ) + USE SIGNAL ;
END NETS
END DESIGN
