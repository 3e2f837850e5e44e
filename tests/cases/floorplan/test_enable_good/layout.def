VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hummock ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2600000 2600000 ) ;
ROW ROW_0 CoreSite 360000 360000 N DO 3916 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 360000 363780 FS DO 3916 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - u_pad_scan_en sg13g2_IOPadIn + FIXED ( 816000 140000 ) N ;
    - u_pad_test_mode sg13g2_IOPadIn + FIXED ( 896000 140000 ) N ;
    - rebuffer1 sg13g2_buf_8 + PLACED ( 820000 400000 ) N ;
    - fanout_tree1 sg13g2_inv_4 + PLACED ( 830000 400000 ) N ;
    - fanout_tree2 sg13g2_inv_2 + PLACED ( 840000 400000 ) N ;
    - spare_tie sg13g2_tielo + PLACED ( 850000 400000 ) N ;
    - u_core.u_fifo.u_gate.u_cell sg13g2_slgcp_1 + PLACED ( 900000 400000 ) N ;
    - u_core.u_link_fifo.g_entry\[0\].u_gate.u_cell sg13g2_slgcp_1 + PLACED ( 1000000 400000 ) N ;
    - u_core.u_link_fifo.g_entry\[1\].u_gate.u_cell sg13g2_slgcp_1 + PLACED ( 1100000 400000 ) N ;
END COMPONENTS
NETS 8 ;
    - scan_en ( PIN scan_en ) ( u_pad_scan_en pad ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_pad_test_mode pad ) + USE SIGNAL ;
    - _000730_ ( u_pad_scan_en p2c ) ( rebuffer1 A ) ( u_core.u_fifo.u_gate.u_cell SCE ) + USE SIGNAL ;
    - _000731_ ( u_pad_test_mode p2c ) + USE SIGNAL ;
    - net1 ( rebuffer1 X ) ( fanout_tree1 A ) + USE SIGNAL ;
    - net2 ( fanout_tree1 Y ) ( fanout_tree2 A ) + USE SIGNAL ;
    - net3 ( fanout_tree2 Y ) ( u_core.u_link_fifo.g_entry\[0\].u_gate.u_cell SCE ) ( u_core.u_link_fifo.g_entry\[1\].u_gate.u_cell SCE ) + USE SIGNAL ;
    - net4 ( spare_tie L_LO ) + USE SIGNAL ;
END NETS
END DESIGN
