VERSION 5.8 ;
SITE CoreSite
  CLASS CORE ;
  SIZE 0.48 BY 3.78 ;
END CoreSite
MACRO sg13g2_inv_1
  CLASS CORE ;
  SIZE 0.96 BY 3.78 ;
  SITE CoreSite ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END sg13g2_inv_1
MACRO sg13g2_nand2_1
  CLASS CORE ;
  SIZE 1.44 BY 3.78 ;
  SITE CoreSite ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END sg13g2_nand2_1
MACRO sg13g2_tielo
  CLASS CORE ;
  SIZE 0.96 BY 3.78 ;
  SITE CoreSite ;
  PIN L_LO
    DIRECTION OUTPUT ;
  END L_LO
END sg13g2_tielo
MACRO sg13g2_decap_4
  CLASS CORE SPACER ;
  SIZE 1.92 BY 3.78 ;
  SITE CoreSite ;
END sg13g2_decap_4
MACRO sg13g2_fill_1
  CLASS CORE SPACER ;
  SIZE 0.48 BY 3.78 ;
  SITE CoreSite ;
END sg13g2_fill_1
END LIBRARY
