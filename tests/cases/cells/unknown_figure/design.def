VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 8 ;
- _001_ sg13g2_nand2_1 + PLACED ( 0 0 ) N ;
- u_ram.u_sram RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 100000 0 ) N ;
- rebuffer1 sg13g2_buf_1 + PLACED ( 2000 0 ) N ;
- hold2 sg13g2_dlygate4sd3_1 + PLACED ( 4000 0 ) N ;
- tie_hi_0 sg13g2_tiehi + PLACED ( 6000 0 ) N ;
- clkbuf_leaf_0_clk sg13g2_buf_8 + PLACED ( 8000 0 ) N ;
- FILLER_0_1 sg13g2_fill_1 + PLACED ( 9000 0 ) N ;
- sram_diode_0 sg13g2_antennanp + PLACED ( 9500 0 ) N ;
END COMPONENTS
NETS 2 ;
- tie_hi_0_net ( tie_hi_0 L_HI ) ( u_ram.u_sram A_DLY ) ;
- n1 ( _001_ Y ) ( rebuffer1 A )
  ( u_ram.u_sram A_ADDR[0] ) ( sram_diode_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
