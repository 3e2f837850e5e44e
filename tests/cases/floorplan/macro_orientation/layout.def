VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hummock ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2600000 2600000 ) ;
ROW ROW_0 CoreSite 360000 360000 N DO 3916 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 360000 363780 FS DO 3916 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 360000 2236220 N DO 3916 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - u_core.u_bank0_buf1 RM_IHPSG13_1P_1024x64_c2_bm_bist + PLACED ( 364000 364000 ) FS ;
    - u_core.u_bank0_buf0 RM_IHPSG13_1P_1024x64_c2_bm_bist + PLACED ( 364000 790460 ) N ;
    - u_core.u_bank1_buf1 RM_IHPSG13_1P_1024x64_c2_bm_bist + PLACED ( 364000 1154000 ) FS ;
    - u_core.u_bank1_buf0 RM_IHPSG13_1P_1024x64_c2_bm_bist + PLACED ( 364000 1580460 ) N ;
    - u_core.u_bank2_buf1 RM_IHPSG13_1P_1024x64_c2_bm_bist + PLACED ( 1091000 364000 ) N ;
    - u_core.u_bank2_buf0 RM_IHPSG13_1P_1024x64_c2_bm_bist + PLACED ( 1091000 790460 ) N ;
    - u_core.u_bank3_buf1 RM_IHPSG13_1P_1024x64_c2_bm_bist + PLACED ( 1091000 1154000 ) FS ;
    - u_core.u_bank3_buf0 RM_IHPSG13_1P_1024x64_c2_bm_bist + PLACED ( 1091000 1580460 ) N ;
END COMPONENTS
END DESIGN
