VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hummock ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2600000 2600000 ) ;
ROW ROW_0 CoreSite 360000 360000 N DO 760 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 360000 363780 FS DO 760 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 360000 720000 N DO 760 BY 1 STEP 480 0 ;
COMPONENTS 1 ;
    - u_core.only_reg sg13g2_sdfrbpq_1 + PLACED ( 400000 360000 ) N ;
END COMPONENTS
END DESIGN
