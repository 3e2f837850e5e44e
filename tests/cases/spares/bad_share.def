VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 CoreSite 0 0 N DO 1000 BY 1 STEP 480 0 ;
COMPONENTS 206 ;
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
    - u_100 sg13g2_inv_1 + PLACED ( 96000 0 ) N ;
    - u_101 sg13g2_inv_1 + PLACED ( 96960 0 ) N ;
    - u_102 sg13g2_inv_1 + PLACED ( 97920 0 ) N ;
    - u_103 sg13g2_inv_1 + PLACED ( 98880 0 ) N ;
    - u_104 sg13g2_inv_1 + PLACED ( 99840 0 ) N ;
    - u_105 sg13g2_inv_1 + PLACED ( 100800 0 ) N ;
    - u_106 sg13g2_inv_1 + PLACED ( 101760 0 ) N ;
    - u_107 sg13g2_inv_1 + PLACED ( 102720 0 ) N ;
    - u_108 sg13g2_inv_1 + PLACED ( 103680 0 ) N ;
    - u_109 sg13g2_inv_1 + PLACED ( 104640 0 ) N ;
    - u_110 sg13g2_inv_1 + PLACED ( 105600 0 ) N ;
    - u_111 sg13g2_inv_1 + PLACED ( 106560 0 ) N ;
    - u_112 sg13g2_inv_1 + PLACED ( 107520 0 ) N ;
    - u_113 sg13g2_inv_1 + PLACED ( 108480 0 ) N ;
    - u_114 sg13g2_inv_1 + PLACED ( 109440 0 ) N ;
    - u_115 sg13g2_inv_1 + PLACED ( 110400 0 ) N ;
    - u_116 sg13g2_inv_1 + PLACED ( 111360 0 ) N ;
    - u_117 sg13g2_inv_1 + PLACED ( 112320 0 ) N ;
    - u_118 sg13g2_inv_1 + PLACED ( 113280 0 ) N ;
    - u_119 sg13g2_inv_1 + PLACED ( 114240 0 ) N ;
    - u_120 sg13g2_inv_1 + PLACED ( 115200 0 ) N ;
    - u_121 sg13g2_inv_1 + PLACED ( 116160 0 ) N ;
    - u_122 sg13g2_inv_1 + PLACED ( 117120 0 ) N ;
    - u_123 sg13g2_inv_1 + PLACED ( 118080 0 ) N ;
    - u_124 sg13g2_inv_1 + PLACED ( 119040 0 ) N ;
    - u_125 sg13g2_inv_1 + PLACED ( 120000 0 ) N ;
    - u_126 sg13g2_inv_1 + PLACED ( 120960 0 ) N ;
    - u_127 sg13g2_inv_1 + PLACED ( 121920 0 ) N ;
    - u_128 sg13g2_inv_1 + PLACED ( 122880 0 ) N ;
    - u_129 sg13g2_inv_1 + PLACED ( 123840 0 ) N ;
    - u_130 sg13g2_inv_1 + PLACED ( 124800 0 ) N ;
    - u_131 sg13g2_inv_1 + PLACED ( 125760 0 ) N ;
    - u_132 sg13g2_inv_1 + PLACED ( 126720 0 ) N ;
    - u_133 sg13g2_inv_1 + PLACED ( 127680 0 ) N ;
    - u_134 sg13g2_inv_1 + PLACED ( 128640 0 ) N ;
    - u_135 sg13g2_inv_1 + PLACED ( 129600 0 ) N ;
    - u_136 sg13g2_inv_1 + PLACED ( 130560 0 ) N ;
    - u_137 sg13g2_inv_1 + PLACED ( 131520 0 ) N ;
    - u_138 sg13g2_inv_1 + PLACED ( 132480 0 ) N ;
    - u_139 sg13g2_inv_1 + PLACED ( 133440 0 ) N ;
    - u_140 sg13g2_inv_1 + PLACED ( 134400 0 ) N ;
    - u_141 sg13g2_inv_1 + PLACED ( 135360 0 ) N ;
    - u_142 sg13g2_inv_1 + PLACED ( 136320 0 ) N ;
    - u_143 sg13g2_inv_1 + PLACED ( 137280 0 ) N ;
    - u_144 sg13g2_inv_1 + PLACED ( 138240 0 ) N ;
    - u_145 sg13g2_inv_1 + PLACED ( 139200 0 ) N ;
    - u_146 sg13g2_inv_1 + PLACED ( 140160 0 ) N ;
    - u_147 sg13g2_inv_1 + PLACED ( 141120 0 ) N ;
    - u_148 sg13g2_inv_1 + PLACED ( 142080 0 ) N ;
    - u_149 sg13g2_inv_1 + PLACED ( 143040 0 ) N ;
    - u_150 sg13g2_inv_1 + PLACED ( 144000 0 ) N ;
    - u_151 sg13g2_inv_1 + PLACED ( 144960 0 ) N ;
    - u_152 sg13g2_inv_1 + PLACED ( 145920 0 ) N ;
    - u_153 sg13g2_inv_1 + PLACED ( 146880 0 ) N ;
    - u_154 sg13g2_inv_1 + PLACED ( 147840 0 ) N ;
    - u_155 sg13g2_inv_1 + PLACED ( 148800 0 ) N ;
    - u_156 sg13g2_inv_1 + PLACED ( 149760 0 ) N ;
    - u_157 sg13g2_inv_1 + PLACED ( 150720 0 ) N ;
    - u_158 sg13g2_inv_1 + PLACED ( 151680 0 ) N ;
    - u_159 sg13g2_inv_1 + PLACED ( 152640 0 ) N ;
    - u_160 sg13g2_inv_1 + PLACED ( 153600 0 ) N ;
    - u_161 sg13g2_inv_1 + PLACED ( 154560 0 ) N ;
    - u_162 sg13g2_inv_1 + PLACED ( 155520 0 ) N ;
    - u_163 sg13g2_inv_1 + PLACED ( 156480 0 ) N ;
    - u_164 sg13g2_inv_1 + PLACED ( 157440 0 ) N ;
    - u_165 sg13g2_inv_1 + PLACED ( 158400 0 ) N ;
    - u_166 sg13g2_inv_1 + PLACED ( 159360 0 ) N ;
    - u_167 sg13g2_inv_1 + PLACED ( 160320 0 ) N ;
    - u_168 sg13g2_inv_1 + PLACED ( 161280 0 ) N ;
    - u_169 sg13g2_inv_1 + PLACED ( 162240 0 ) N ;
    - u_170 sg13g2_inv_1 + PLACED ( 163200 0 ) N ;
    - u_171 sg13g2_inv_1 + PLACED ( 164160 0 ) N ;
    - u_172 sg13g2_inv_1 + PLACED ( 165120 0 ) N ;
    - u_173 sg13g2_inv_1 + PLACED ( 166080 0 ) N ;
    - u_174 sg13g2_inv_1 + PLACED ( 167040 0 ) N ;
    - u_175 sg13g2_inv_1 + PLACED ( 168000 0 ) N ;
    - u_176 sg13g2_inv_1 + PLACED ( 168960 0 ) N ;
    - u_177 sg13g2_inv_1 + PLACED ( 169920 0 ) N ;
    - u_178 sg13g2_inv_1 + PLACED ( 170880 0 ) N ;
    - u_179 sg13g2_inv_1 + PLACED ( 171840 0 ) N ;
    - u_180 sg13g2_inv_1 + PLACED ( 172800 0 ) N ;
    - u_181 sg13g2_inv_1 + PLACED ( 173760 0 ) N ;
    - u_182 sg13g2_inv_1 + PLACED ( 174720 0 ) N ;
    - u_183 sg13g2_inv_1 + PLACED ( 175680 0 ) N ;
    - u_184 sg13g2_inv_1 + PLACED ( 176640 0 ) N ;
    - u_185 sg13g2_inv_1 + PLACED ( 177600 0 ) N ;
    - u_186 sg13g2_inv_1 + PLACED ( 178560 0 ) N ;
    - u_187 sg13g2_inv_1 + PLACED ( 179520 0 ) N ;
    - u_188 sg13g2_inv_1 + PLACED ( 180480 0 ) N ;
    - u_189 sg13g2_inv_1 + PLACED ( 181440 0 ) N ;
    - u_190 sg13g2_inv_1 + PLACED ( 182400 0 ) N ;
    - u_191 sg13g2_inv_1 + PLACED ( 183360 0 ) N ;
    - u_192 sg13g2_inv_1 + PLACED ( 184320 0 ) N ;
    - u_193 sg13g2_inv_1 + PLACED ( 185280 0 ) N ;
    - u_194 sg13g2_inv_1 + PLACED ( 186240 0 ) N ;
    - u_195 sg13g2_inv_1 + PLACED ( 187200 0 ) N ;
    - u_196 sg13g2_inv_1 + PLACED ( 188160 0 ) N ;
    - u_197 sg13g2_inv_1 + PLACED ( 189120 0 ) N ;
    - u_198 sg13g2_inv_1 + PLACED ( 190080 0 ) N ;
    - u_199 sg13g2_inv_1 + PLACED ( 191040 0 ) N ;
    - spare_0_0 sg13g2_nand2_1 + PLACED ( 100000 0 ) N ;
    - spare_0_tie0 sg13g2_tielo + PLACED ( 101440 0 ) N ;
    - spare_1_0 sg13g2_nand2_1 + PLACED ( 300000 0 ) N ;
    - spare_1_tie0 sg13g2_tielo + PLACED ( 301440 0 ) N ;
    - spare_2_0 sg13g2_nand2_1 + PLACED ( 450000 0 ) N ;
    - spare_2_tie0 sg13g2_tielo + PLACED ( 451440 0 ) N ;
END COMPONENTS
NETS 3 ;
    - spare_0_low0 ( spare_0_tie0 L_LO ) ( spare_0_0 A ) ( spare_0_0 B ) + USE SIGNAL ;
    - spare_1_low0 ( spare_1_tie0 L_LO ) ( spare_1_0 A ) ( spare_1_0 B ) + USE SIGNAL ;
    - spare_2_low0 ( spare_2_tie0 L_LO ) ( spare_2_0 A ) ( spare_2_0 B ) + USE SIGNAL ;
END NETS
END DESIGN
