VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 CoreSite 0 0 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 400000 N DO 1000 BY 1 STEP 480 0 ;
COMPONENTS 107 ;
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
    - u_20 sg13g2_inv_1 + PLACED ( 19200 0 ) N ;
    - u_21 sg13g2_inv_1 + PLACED ( 20160 0 ) N ;
    - u_22 sg13g2_inv_1 + PLACED ( 21120 0 ) N ;
    - u_23 sg13g2_inv_1 + PLACED ( 22080 0 ) N ;
    - u_24 sg13g2_inv_1 + PLACED ( 23040 0 ) N ;
    - u_25 sg13g2_inv_1 + PLACED ( 24000 0 ) N ;
    - u_26 sg13g2_inv_1 + PLACED ( 24960 0 ) N ;
    - u_27 sg13g2_inv_1 + PLACED ( 25920 0 ) N ;
    - u_28 sg13g2_inv_1 + PLACED ( 26880 0 ) N ;
    - u_29 sg13g2_inv_1 + PLACED ( 27840 0 ) N ;
    - u_30 sg13g2_inv_1 + PLACED ( 28800 0 ) N ;
    - u_31 sg13g2_inv_1 + PLACED ( 29760 0 ) N ;
    - u_32 sg13g2_inv_1 + PLACED ( 30720 0 ) N ;
    - u_33 sg13g2_inv_1 + PLACED ( 31680 0 ) N ;
    - u_34 sg13g2_inv_1 + PLACED ( 32640 0 ) N ;
    - u_35 sg13g2_inv_1 + PLACED ( 33600 0 ) N ;
    - u_36 sg13g2_inv_1 + PLACED ( 34560 0 ) N ;
    - u_37 sg13g2_inv_1 + PLACED ( 35520 0 ) N ;
    - u_38 sg13g2_inv_1 + PLACED ( 36480 0 ) N ;
    - u_39 sg13g2_inv_1 + PLACED ( 37440 0 ) N ;
    - u_40 sg13g2_inv_1 + PLACED ( 38400 0 ) N ;
    - u_41 sg13g2_inv_1 + PLACED ( 39360 0 ) N ;
    - u_42 sg13g2_inv_1 + PLACED ( 40320 0 ) N ;
    - u_43 sg13g2_inv_1 + PLACED ( 41280 0 ) N ;
    - u_44 sg13g2_inv_1 + PLACED ( 42240 0 ) N ;
    - u_45 sg13g2_inv_1 + PLACED ( 43200 0 ) N ;
    - u_46 sg13g2_inv_1 + PLACED ( 44160 0 ) N ;
    - u_47 sg13g2_inv_1 + PLACED ( 45120 0 ) N ;
    - u_48 sg13g2_inv_1 + PLACED ( 46080 0 ) N ;
    - u_49 sg13g2_inv_1 + PLACED ( 47040 0 ) N ;
    - u_50 sg13g2_inv_1 + PLACED ( 48000 0 ) N ;
    - u_51 sg13g2_inv_1 + PLACED ( 48960 0 ) N ;
    - u_52 sg13g2_inv_1 + PLACED ( 49920 0 ) N ;
    - u_53 sg13g2_inv_1 + PLACED ( 50880 0 ) N ;
    - u_54 sg13g2_inv_1 + PLACED ( 51840 0 ) N ;
    - u_55 sg13g2_inv_1 + PLACED ( 52800 0 ) N ;
    - u_56 sg13g2_inv_1 + PLACED ( 53760 0 ) N ;
    - u_57 sg13g2_inv_1 + PLACED ( 54720 0 ) N ;
    - u_58 sg13g2_inv_1 + PLACED ( 55680 0 ) N ;
    - u_59 sg13g2_inv_1 + PLACED ( 56640 0 ) N ;
    - u_60 sg13g2_inv_1 + PLACED ( 57600 0 ) N ;
    - u_61 sg13g2_inv_1 + PLACED ( 58560 0 ) N ;
    - u_62 sg13g2_inv_1 + PLACED ( 59520 0 ) N ;
    - u_63 sg13g2_inv_1 + PLACED ( 60480 0 ) N ;
    - u_64 sg13g2_inv_1 + PLACED ( 61440 0 ) N ;
    - u_65 sg13g2_inv_1 + PLACED ( 62400 0 ) N ;
    - u_66 sg13g2_inv_1 + PLACED ( 63360 0 ) N ;
    - u_67 sg13g2_inv_1 + PLACED ( 64320 0 ) N ;
    - u_68 sg13g2_inv_1 + PLACED ( 65280 0 ) N ;
    - u_69 sg13g2_inv_1 + PLACED ( 66240 0 ) N ;
    - u_70 sg13g2_inv_1 + PLACED ( 67200 0 ) N ;
    - u_71 sg13g2_inv_1 + PLACED ( 68160 0 ) N ;
    - u_72 sg13g2_inv_1 + PLACED ( 69120 0 ) N ;
    - u_73 sg13g2_inv_1 + PLACED ( 70080 0 ) N ;
    - u_74 sg13g2_inv_1 + PLACED ( 71040 0 ) N ;
    - u_75 sg13g2_inv_1 + PLACED ( 72000 0 ) N ;
    - u_76 sg13g2_inv_1 + PLACED ( 72960 0 ) N ;
    - u_77 sg13g2_inv_1 + PLACED ( 73920 0 ) N ;
    - u_78 sg13g2_inv_1 + PLACED ( 74880 0 ) N ;
    - u_79 sg13g2_inv_1 + PLACED ( 75840 0 ) N ;
    - u_80 sg13g2_inv_1 + PLACED ( 76800 0 ) N ;
    - u_81 sg13g2_inv_1 + PLACED ( 77760 0 ) N ;
    - u_82 sg13g2_inv_1 + PLACED ( 78720 0 ) N ;
    - u_83 sg13g2_inv_1 + PLACED ( 79680 0 ) N ;
    - u_84 sg13g2_inv_1 + PLACED ( 80640 0 ) N ;
    - u_85 sg13g2_inv_1 + PLACED ( 81600 0 ) N ;
    - u_86 sg13g2_inv_1 + PLACED ( 82560 0 ) N ;
    - u_87 sg13g2_inv_1 + PLACED ( 83520 0 ) N ;
    - u_88 sg13g2_inv_1 + PLACED ( 84480 0 ) N ;
    - u_89 sg13g2_inv_1 + PLACED ( 85440 0 ) N ;
    - u_90 sg13g2_inv_1 + PLACED ( 86400 0 ) N ;
    - u_91 sg13g2_inv_1 + PLACED ( 87360 0 ) N ;
    - u_92 sg13g2_inv_1 + PLACED ( 88320 0 ) N ;
    - u_93 sg13g2_inv_1 + PLACED ( 89280 0 ) N ;
    - u_94 sg13g2_inv_1 + PLACED ( 90240 0 ) N ;
    - u_95 sg13g2_inv_1 + PLACED ( 91200 0 ) N ;
    - u_96 sg13g2_inv_1 + PLACED ( 92160 0 ) N ;
    - u_97 sg13g2_inv_1 + PLACED ( 93120 0 ) N ;
    - u_98 sg13g2_inv_1 + PLACED ( 94080 0 ) N ;
    - u_99 sg13g2_inv_1 + PLACED ( 95040 0 ) N ;
    - spare_0_0 sg13g2_nand2_1 + PLACED ( 100000 0 ) N ;
    - spare_0_tie0 sg13g2_tielo + PLACED ( 101440 0 ) N ;
    - spare_1_0 sg13g2_nand2_1 + PLACED ( 300000 0 ) N ;
    - spare_1_tie0 sg13g2_tielo + PLACED ( 301440 0 ) N ;
    - spare_2_0 sg13g2_nand2_1 + PLACED ( 450000 0 ) N ;
    - spare_2_tie0 sg13g2_tielo + PLACED ( 451440 0 ) N ;
    - u_far sg13g2_inv_1 + PLACED ( 10000 400000 ) N ;
END COMPONENTS
NETS 3 ;
    - spare_0_low0 ( spare_0_tie0 L_LO ) ( spare_0_0 A ) ( spare_0_0 B ) + USE SIGNAL ;
    - spare_1_low0 ( spare_1_tie0 L_LO ) ( spare_1_0 A ) ( spare_1_0 B ) + USE SIGNAL ;
    - spare_2_low0 ( spare_2_tie0 L_LO ) ( spare_2_0 A ) ( spare_2_0 B ) + USE SIGNAL ;
END NETS
END DESIGN
