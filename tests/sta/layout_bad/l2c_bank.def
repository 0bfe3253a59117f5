# ============================================================================
# l2c_bank.def : layout bad case, written by make_layout_bad.py
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2c_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 820000 120000 ) ;
ROW ROW_0 CoreSite 5000 5000 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 5000 8780 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 5000 12560 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 5000 16340 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 5000 20120 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 5000 23900 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 5000 27680 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 5000 31460 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 5000 35240 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 5000 39020 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 5000 42800 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 5000 46580 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 5000 50360 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 5000 54140 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 5000 57920 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 5000 61700 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 5000 65480 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 5000 69260 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 5000 73040 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 5000 76820 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 5000 80600 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 5000 84380 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 5000 88160 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 5000 91940 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 5000 95720 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 5000 99500 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 5000 103280 N DO 1688 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 5000 107060 FS DO 1688 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 5000 110840 N DO 1688 BY 1 STEP 480 0 ;
COMPONENTS 648 ;
- u_tag0.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 5000 5000 ) N ;
- flop1 sg13g2_dfrbp_1 + PLACED ( 5000 80600 ) N ;
- flop2 sg13g2_dfrbp_1 + PLACED ( 18920 80600 ) N ;
- flop3 sg13g2_dfrbp_1 + PLACED ( 32840 80600 ) N ;
- flop4 sg13g2_dfrbp_1 + PLACED ( 46760 80600 ) N ;
- flop5 sg13g2_dfrbp_1 + PLACED ( 60680 80600 ) N ;
- flop6 sg13g2_dfrbp_1 + PLACED ( 74600 80600 ) N ;
- flop7 sg13g2_dfrbp_1 + PLACED ( 88520 80600 ) N ;
- flop8 sg13g2_dfrbp_1 + PLACED ( 102440 80600 ) N ;
- flop9 sg13g2_dfrbp_1 + PLACED ( 116360 80600 ) N ;
- flop10 sg13g2_dfrbp_1 + PLACED ( 130280 80600 ) N ;
- flop11 sg13g2_dfrbp_1 + PLACED ( 144200 80600 ) N ;
- flop12 sg13g2_dfrbp_1 + PLACED ( 158120 80600 ) N ;
- flop13 sg13g2_dfrbp_1 + PLACED ( 172040 80600 ) N ;
- flop14 sg13g2_dfrbp_1 + PLACED ( 185960 80600 ) N ;
- flop15 sg13g2_dfrbp_1 + PLACED ( 199880 80600 ) N ;
- flop16 sg13g2_dfrbp_1 + PLACED ( 213800 80600 ) N ;
- flop17 sg13g2_dfrbp_1 + PLACED ( 227720 80600 ) N ;
- flop18 sg13g2_dfrbp_1 + PLACED ( 241640 80600 ) N ;
- flop19 sg13g2_dfrbp_1 + PLACED ( 255560 80600 ) N ;
- flop20 sg13g2_dfrbp_1 + PLACED ( 269480 80600 ) N ;
- flop21 sg13g2_dfrbp_1 + PLACED ( 283400 80600 ) N ;
- flop22 sg13g2_dfrbp_1 + PLACED ( 297320 80600 ) N ;
- flop23 sg13g2_dfrbp_1 + PLACED ( 311240 80600 ) N ;
- flop24 sg13g2_dfrbp_1 + PLACED ( 325160 80600 ) N ;
- flop25 sg13g2_dfrbp_1 + PLACED ( 339080 80600 ) N ;
- flop26 sg13g2_dfrbp_1 + PLACED ( 353000 80600 ) N ;
- flop27 sg13g2_dfrbp_1 + PLACED ( 366920 80600 ) N ;
- flop28 sg13g2_dfrbp_1 + PLACED ( 380840 80600 ) N ;
- flop29 sg13g2_dfrbp_1 + PLACED ( 394760 80600 ) N ;
- flop30 sg13g2_dfrbp_1 + PLACED ( 408680 80600 ) N ;
- flop31 sg13g2_dfrbp_1 + PLACED ( 422600 80600 ) N ;
- flop32 sg13g2_dfrbp_1 + PLACED ( 436520 80600 ) N ;
- flop33 sg13g2_dfrbp_1 + PLACED ( 450440 80600 ) N ;
- flop34 sg13g2_dfrbp_1 + PLACED ( 464360 80600 ) N ;
- flop35 sg13g2_dfrbp_1 + PLACED ( 478280 80600 ) N ;
- flop36 sg13g2_dfrbp_1 + PLACED ( 492200 80600 ) N ;
- flop37 sg13g2_dfrbp_1 + PLACED ( 506120 80600 ) N ;
- flop38 sg13g2_dfrbp_1 + PLACED ( 520040 80600 ) N ;
- flop39 sg13g2_dfrbp_1 + PLACED ( 533960 80600 ) N ;
- flop40 sg13g2_dfrbp_1 + PLACED ( 547880 80600 ) N ;
- flop41 sg13g2_dfrbp_1 + PLACED ( 561800 80600 ) N ;
- flop42 sg13g2_dfrbp_1 + PLACED ( 575720 80600 ) N ;
- flop43 sg13g2_dfrbp_1 + PLACED ( 589640 80600 ) N ;
- flop44 sg13g2_dfrbp_1 + PLACED ( 603560 80600 ) N ;
- flop45 sg13g2_dfrbp_1 + PLACED ( 617480 80600 ) N ;
- flop46 sg13g2_dfrbp_1 + PLACED ( 631400 80600 ) N ;
- flop47 sg13g2_dfrbp_1 + PLACED ( 645320 80600 ) N ;
- flop48 sg13g2_dfrbp_1 + PLACED ( 659240 80600 ) N ;
- flop49 sg13g2_dfrbp_1 + PLACED ( 673160 80600 ) N ;
- flop50 sg13g2_dfrbp_1 + PLACED ( 687080 80600 ) N ;
- flop51 sg13g2_dfrbp_1 + PLACED ( 701000 80600 ) N ;
- flop52 sg13g2_dfrbp_1 + PLACED ( 714920 80600 ) N ;
- flop53 sg13g2_dfrbp_1 + PLACED ( 728840 80600 ) N ;
- flop54 sg13g2_dfrbp_1 + PLACED ( 742760 80600 ) N ;
- flop55 sg13g2_dfrbp_1 + PLACED ( 756680 80600 ) N ;
- flop56 sg13g2_dfrbp_1 + PLACED ( 770600 80600 ) N ;
- flop57 sg13g2_dfrbp_1 + PLACED ( 784520 80600 ) N ;
- flop58 sg13g2_dfrbp_1 + PLACED ( 798440 80600 ) N ;
- flop59 sg13g2_dfrbp_1 + PLACED ( 5000 84380 ) FS ;
- flop60 sg13g2_dfrbp_1 + PLACED ( 18920 84380 ) FS ;
- flop61 sg13g2_dfrbp_1 + PLACED ( 32840 84380 ) FS ;
- flop62 sg13g2_dfrbp_1 + PLACED ( 46760 84380 ) FS ;
- flop63 sg13g2_dfrbp_1 + PLACED ( 60680 84380 ) FS ;
- flop64 sg13g2_dfrbp_1 + PLACED ( 74600 84380 ) FS ;
- flop65 sg13g2_dfrbp_1 + PLACED ( 88520 84380 ) FS ;
- flop66 sg13g2_dfrbp_1 + PLACED ( 102440 84380 ) FS ;
- flop67 sg13g2_dfrbp_1 + PLACED ( 116360 84380 ) FS ;
- flop68 sg13g2_dfrbp_1 + PLACED ( 130280 84380 ) FS ;
- flop69 sg13g2_dfrbp_1 + PLACED ( 144200 84380 ) FS ;
- flop70 sg13g2_dfrbp_1 + PLACED ( 158120 84380 ) FS ;
- flop71 sg13g2_dfrbp_1 + PLACED ( 172040 84380 ) FS ;
- flop72 sg13g2_dfrbp_1 + PLACED ( 185960 84380 ) FS ;
- flop73 sg13g2_dfrbp_1 + PLACED ( 199880 84380 ) FS ;
- flop74 sg13g2_dfrbp_1 + PLACED ( 213800 84380 ) FS ;
- flop75 sg13g2_dfrbp_1 + PLACED ( 227720 84380 ) FS ;
- flop76 sg13g2_dfrbp_1 + PLACED ( 241640 84380 ) FS ;
- flop77 sg13g2_dfrbp_1 + PLACED ( 255560 84380 ) FS ;
- flop78 sg13g2_dfrbp_1 + PLACED ( 269480 84380 ) FS ;
- flop79 sg13g2_dfrbp_1 + PLACED ( 283400 84380 ) FS ;
- flop80 sg13g2_dfrbp_1 + PLACED ( 297320 84380 ) FS ;
- flop81 sg13g2_dfrbp_1 + PLACED ( 311240 84380 ) FS ;
- flop82 sg13g2_dfrbp_1 + PLACED ( 325160 84380 ) FS ;
- flop83 sg13g2_dfrbp_1 + PLACED ( 339080 84380 ) FS ;
- flop84 sg13g2_dfrbp_1 + PLACED ( 353000 84380 ) FS ;
- flop85 sg13g2_dfrbp_1 + PLACED ( 366920 84380 ) FS ;
- flop86 sg13g2_dfrbp_1 + PLACED ( 380840 84380 ) FS ;
- flop87 sg13g2_dfrbp_1 + PLACED ( 394760 84380 ) FS ;
- flop88 sg13g2_dfrbp_1 + PLACED ( 408680 84380 ) FS ;
- flop89 sg13g2_dfrbp_1 + PLACED ( 422600 84380 ) FS ;
- flop90 sg13g2_dfrbp_1 + PLACED ( 436520 84380 ) FS ;
- flop91 sg13g2_dfrbp_1 + PLACED ( 450440 84380 ) FS ;
- flop92 sg13g2_dfrbp_1 + PLACED ( 464360 84380 ) FS ;
- flop93 sg13g2_dfrbp_1 + PLACED ( 478280 84380 ) FS ;
- flop94 sg13g2_dfrbp_1 + PLACED ( 492200 84380 ) FS ;
- flop95 sg13g2_dfrbp_1 + PLACED ( 506120 84380 ) FS ;
- flop96 sg13g2_dfrbp_1 + PLACED ( 520040 84380 ) FS ;
- flop97 sg13g2_dfrbp_1 + PLACED ( 533960 84380 ) FS ;
- flop98 sg13g2_dfrbp_1 + PLACED ( 547880 84380 ) FS ;
- flop99 sg13g2_dfrbp_1 + PLACED ( 561800 84380 ) FS ;
- flop100 sg13g2_dfrbp_1 + PLACED ( 575720 84380 ) FS ;
- flop101 sg13g2_dfrbp_1 + PLACED ( 589640 84380 ) FS ;
- flop102 sg13g2_dfrbp_1 + PLACED ( 603560 84380 ) FS ;
- flop103 sg13g2_dfrbp_1 + PLACED ( 617480 84380 ) FS ;
- flop104 sg13g2_dfrbp_1 + PLACED ( 631400 84380 ) FS ;
- flop105 sg13g2_dfrbp_1 + PLACED ( 645320 84380 ) FS ;
- flop106 sg13g2_dfrbp_1 + PLACED ( 659240 84380 ) FS ;
- flop107 sg13g2_dfrbp_1 + PLACED ( 673160 84380 ) FS ;
- flop108 sg13g2_dfrbp_1 + PLACED ( 687080 84380 ) FS ;
- flop109 sg13g2_dfrbp_1 + PLACED ( 701000 84380 ) FS ;
- flop110 sg13g2_dfrbp_1 + PLACED ( 714920 84380 ) FS ;
- flop111 sg13g2_dfrbp_1 + PLACED ( 728840 84380 ) FS ;
- flop112 sg13g2_dfrbp_1 + PLACED ( 742760 84380 ) FS ;
- flop113 sg13g2_dfrbp_1 + PLACED ( 756680 84380 ) FS ;
- flop114 sg13g2_dfrbp_1 + PLACED ( 770600 84380 ) FS ;
- flop115 sg13g2_dfrbp_1 + PLACED ( 784520 84380 ) FS ;
- flop116 sg13g2_dfrbp_1 + PLACED ( 798440 84380 ) FS ;
- flop117 sg13g2_dfrbp_1 + PLACED ( 5000 88160 ) N ;
- flop118 sg13g2_dfrbp_1 + PLACED ( 18920 88160 ) N ;
- flop119 sg13g2_dfrbp_1 + PLACED ( 32840 88160 ) N ;
- flop120 sg13g2_dfrbp_1 + PLACED ( 46760 88160 ) N ;
- flop121 sg13g2_dfrbp_1 + PLACED ( 60680 88160 ) N ;
- flop122 sg13g2_dfrbp_1 + PLACED ( 74600 88160 ) N ;
- flop123 sg13g2_dfrbp_1 + PLACED ( 88520 88160 ) N ;
- flop124 sg13g2_dfrbp_1 + PLACED ( 102440 88160 ) N ;
- flop125 sg13g2_dfrbp_1 + PLACED ( 116360 88160 ) N ;
- flop126 sg13g2_dfrbp_1 + PLACED ( 130280 88160 ) N ;
- flop127 sg13g2_dfrbp_1 + PLACED ( 144200 88160 ) N ;
- flop128 sg13g2_dfrbp_1 + PLACED ( 158120 88160 ) N ;
- flop129 sg13g2_dfrbp_1 + PLACED ( 172040 88160 ) N ;
- flop130 sg13g2_dfrbp_1 + PLACED ( 185960 88160 ) N ;
- flop131 sg13g2_dfrbp_1 + PLACED ( 199880 88160 ) N ;
- flop132 sg13g2_dfrbp_1 + PLACED ( 213800 88160 ) N ;
- flop133 sg13g2_dfrbp_1 + PLACED ( 227720 88160 ) N ;
- flop134 sg13g2_dfrbp_1 + PLACED ( 241640 88160 ) N ;
- flop135 sg13g2_dfrbp_1 + PLACED ( 255560 88160 ) N ;
- flop136 sg13g2_dfrbp_1 + PLACED ( 269480 88160 ) N ;
- flop137 sg13g2_dfrbp_1 + PLACED ( 283400 88160 ) N ;
- flop138 sg13g2_dfrbp_1 + PLACED ( 297320 88160 ) N ;
- flop139 sg13g2_dfrbp_1 + PLACED ( 311240 88160 ) N ;
- flop140 sg13g2_dfrbp_1 + PLACED ( 325160 88160 ) N ;
- flop141 sg13g2_dfrbp_1 + PLACED ( 339080 88160 ) N ;
- flop142 sg13g2_dfrbp_1 + PLACED ( 353000 88160 ) N ;
- flop143 sg13g2_dfrbp_1 + PLACED ( 366920 88160 ) N ;
- flop144 sg13g2_dfrbp_1 + PLACED ( 380840 88160 ) N ;
- flop145 sg13g2_dfrbp_1 + PLACED ( 394760 88160 ) N ;
- flop146 sg13g2_dfrbp_1 + PLACED ( 408680 88160 ) N ;
- flop147 sg13g2_dfrbp_1 + PLACED ( 422600 88160 ) N ;
- flop148 sg13g2_dfrbp_1 + PLACED ( 436520 88160 ) N ;
- flop149 sg13g2_dfrbp_1 + PLACED ( 450440 88160 ) N ;
- flop150 sg13g2_dfrbp_1 + PLACED ( 464360 88160 ) N ;
- flop151 sg13g2_dfrbp_1 + PLACED ( 478280 88160 ) N ;
- flop152 sg13g2_dfrbp_1 + PLACED ( 492200 88160 ) N ;
- flop153 sg13g2_dfrbp_1 + PLACED ( 506120 88160 ) N ;
- flop154 sg13g2_dfrbp_1 + PLACED ( 520040 88160 ) N ;
- flop155 sg13g2_dfrbp_1 + PLACED ( 533960 88160 ) N ;
- flop156 sg13g2_dfrbp_1 + PLACED ( 547880 88160 ) N ;
- flop157 sg13g2_dfrbp_1 + PLACED ( 561800 88160 ) N ;
- flop158 sg13g2_dfrbp_1 + PLACED ( 575720 88160 ) N ;
- flop159 sg13g2_dfrbp_1 + PLACED ( 589640 88160 ) N ;
- flop160 sg13g2_dfrbp_1 + PLACED ( 603560 88160 ) N ;
- flop161 sg13g2_dfrbp_1 + PLACED ( 617480 88160 ) N ;
- flop162 sg13g2_dfrbp_1 + PLACED ( 631400 88160 ) N ;
- flop163 sg13g2_dfrbp_1 + PLACED ( 645320 88160 ) N ;
- flop164 sg13g2_dfrbp_1 + PLACED ( 659240 88160 ) N ;
- flop165 sg13g2_dfrbp_1 + PLACED ( 673160 88160 ) N ;
- flop166 sg13g2_dfrbp_1 + PLACED ( 687080 88160 ) N ;
- flop167 sg13g2_dfrbp_1 + PLACED ( 701000 88160 ) N ;
- flop168 sg13g2_dfrbp_1 + PLACED ( 714920 88160 ) N ;
- flop169 sg13g2_dfrbp_1 + PLACED ( 728840 88160 ) N ;
- flop170 sg13g2_dfrbp_1 + PLACED ( 742760 88160 ) N ;
- flop171 sg13g2_dfrbp_1 + PLACED ( 756680 88160 ) N ;
- flop172 sg13g2_dfrbp_1 + PLACED ( 770600 88160 ) N ;
- flop173 sg13g2_dfrbp_1 + PLACED ( 784520 88160 ) N ;
- flop174 sg13g2_dfrbp_1 + PLACED ( 798440 88160 ) N ;
- flop175 sg13g2_dfrbp_1 + PLACED ( 5000 91940 ) FS ;
- flop176 sg13g2_dfrbp_1 + PLACED ( 18920 91940 ) FS ;
- flop177 sg13g2_dfrbp_1 + PLACED ( 32840 91940 ) FS ;
- flop178 sg13g2_dfrbp_1 + PLACED ( 46760 91940 ) FS ;
- flop179 sg13g2_dfrbp_1 + PLACED ( 60680 91940 ) FS ;
- flop180 sg13g2_dfrbp_1 + PLACED ( 74600 91940 ) FS ;
- flop181 sg13g2_dfrbp_1 + PLACED ( 88520 91940 ) FS ;
- flop182 sg13g2_dfrbp_1 + PLACED ( 102440 91940 ) FS ;
- flop183 sg13g2_dfrbp_1 + PLACED ( 116360 91940 ) FS ;
- flop184 sg13g2_dfrbp_1 + PLACED ( 130280 91940 ) FS ;
- flop185 sg13g2_dfrbp_1 + PLACED ( 144200 91940 ) FS ;
- flop186 sg13g2_dfrbp_1 + PLACED ( 158120 91940 ) FS ;
- flop187 sg13g2_dfrbp_1 + PLACED ( 172040 91940 ) FS ;
- flop188 sg13g2_dfrbp_1 + PLACED ( 185960 91940 ) FS ;
- flop189 sg13g2_dfrbp_1 + PLACED ( 199880 91940 ) FS ;
- flop190 sg13g2_dfrbp_1 + PLACED ( 213800 91940 ) FS ;
- flop191 sg13g2_dfrbp_1 + PLACED ( 227720 91940 ) FS ;
- flop192 sg13g2_dfrbp_1 + PLACED ( 241640 91940 ) FS ;
- flop193 sg13g2_dfrbp_1 + PLACED ( 255560 91940 ) FS ;
- flop194 sg13g2_dfrbp_1 + PLACED ( 269480 91940 ) FS ;
- flop195 sg13g2_dfrbp_1 + PLACED ( 283400 91940 ) FS ;
- flop196 sg13g2_dfrbp_1 + PLACED ( 297320 91940 ) FS ;
- flop197 sg13g2_dfrbp_1 + PLACED ( 311240 91940 ) FS ;
- flop198 sg13g2_dfrbp_1 + PLACED ( 325160 91940 ) FS ;
- flop199 sg13g2_dfrbp_1 + PLACED ( 339080 91940 ) FS ;
- flop200 sg13g2_dfrbp_1 + PLACED ( 353000 91940 ) FS ;
- flop201 sg13g2_dfrbp_1 + PLACED ( 366920 91940 ) FS ;
- flop202 sg13g2_dfrbp_1 + PLACED ( 380840 91940 ) FS ;
- flop203 sg13g2_dfrbp_1 + PLACED ( 394760 91940 ) FS ;
- flop204 sg13g2_dfrbp_1 + PLACED ( 408680 91940 ) FS ;
- flop205 sg13g2_dfrbp_1 + PLACED ( 422600 91940 ) FS ;
- flop206 sg13g2_dfrbp_1 + PLACED ( 436520 91940 ) FS ;
- flop207 sg13g2_dfrbp_1 + PLACED ( 450440 91940 ) FS ;
- flop208 sg13g2_dfrbp_1 + PLACED ( 464360 91940 ) FS ;
- flop209 sg13g2_dfrbp_1 + PLACED ( 478280 91940 ) FS ;
- flop210 sg13g2_dfrbp_1 + PLACED ( 492200 91940 ) FS ;
- flop211 sg13g2_dfrbp_1 + PLACED ( 506120 91940 ) FS ;
- flop212 sg13g2_dfrbp_1 + PLACED ( 520040 91940 ) FS ;
- flop213 sg13g2_dfrbp_1 + PLACED ( 533960 91940 ) FS ;
- flop214 sg13g2_dfrbp_1 + PLACED ( 547880 91940 ) FS ;
- flop215 sg13g2_dfrbp_1 + PLACED ( 561800 91940 ) FS ;
- flop216 sg13g2_dfrbp_1 + PLACED ( 575720 91940 ) FS ;
- flop217 sg13g2_dfrbp_1 + PLACED ( 589640 91940 ) FS ;
- flop218 sg13g2_dfrbp_1 + PLACED ( 603560 91940 ) FS ;
- flop219 sg13g2_dfrbp_1 + PLACED ( 617480 91940 ) FS ;
- flop220 sg13g2_dfrbp_1 + PLACED ( 631400 91940 ) FS ;
- flop221 sg13g2_dfrbp_1 + PLACED ( 645320 91940 ) FS ;
- flop222 sg13g2_dfrbp_1 + PLACED ( 659240 91940 ) FS ;
- flop223 sg13g2_dfrbp_1 + PLACED ( 673160 91940 ) FS ;
- flop224 sg13g2_dfrbp_1 + PLACED ( 687080 91940 ) FS ;
- flop225 sg13g2_dfrbp_1 + PLACED ( 701000 91940 ) FS ;
- flop226 sg13g2_dfrbp_1 + PLACED ( 714920 91940 ) FS ;
- flop227 sg13g2_dfrbp_1 + PLACED ( 728840 91940 ) FS ;
- flop228 sg13g2_dfrbp_1 + PLACED ( 742760 91940 ) FS ;
- flop229 sg13g2_dfrbp_1 + PLACED ( 756680 91940 ) FS ;
- flop230 sg13g2_dfrbp_1 + PLACED ( 770600 91940 ) FS ;
- flop231 sg13g2_dfrbp_1 + PLACED ( 784520 91940 ) FS ;
- flop232 sg13g2_dfrbp_1 + PLACED ( 798440 91940 ) FS ;
- flop233 sg13g2_dfrbp_1 + PLACED ( 5000 95720 ) N ;
- flop234 sg13g2_dfrbp_1 + PLACED ( 18920 95720 ) N ;
- flop235 sg13g2_dfrbp_1 + PLACED ( 32840 95720 ) N ;
- flop236 sg13g2_dfrbp_1 + PLACED ( 46760 95720 ) N ;
- flop237 sg13g2_dfrbp_1 + PLACED ( 60680 95720 ) N ;
- flop238 sg13g2_dfrbp_1 + PLACED ( 74600 95720 ) N ;
- flop239 sg13g2_dfrbp_1 + PLACED ( 88520 95720 ) N ;
- flop240 sg13g2_dfrbp_1 + PLACED ( 102440 95720 ) N ;
- flop241 sg13g2_dfrbp_1 + PLACED ( 116360 95720 ) N ;
- flop242 sg13g2_dfrbp_1 + PLACED ( 130280 95720 ) N ;
- flop243 sg13g2_dfrbp_1 + PLACED ( 144200 95720 ) N ;
- flop244 sg13g2_dfrbp_1 + PLACED ( 158120 95720 ) N ;
- flop245 sg13g2_dfrbp_1 + PLACED ( 172040 95720 ) N ;
- flop246 sg13g2_dfrbp_1 + PLACED ( 185960 95720 ) N ;
- flop247 sg13g2_dfrbp_1 + PLACED ( 199880 95720 ) N ;
- flop248 sg13g2_dfrbp_1 + PLACED ( 213800 95720 ) N ;
- flop249 sg13g2_dfrbp_1 + PLACED ( 227720 95720 ) N ;
- flop250 sg13g2_dfrbp_1 + PLACED ( 241640 95720 ) N ;
- flop251 sg13g2_dfrbp_1 + PLACED ( 255560 95720 ) N ;
- flop252 sg13g2_dfrbp_1 + PLACED ( 269480 95720 ) N ;
- flop253 sg13g2_dfrbp_1 + PLACED ( 283400 95720 ) N ;
- flop254 sg13g2_dfrbp_1 + PLACED ( 297320 95720 ) N ;
- flop255 sg13g2_dfrbp_1 + PLACED ( 311240 95720 ) N ;
- flop256 sg13g2_dfrbp_1 + PLACED ( 325160 95720 ) N ;
- flop257 sg13g2_dfrbp_1 + PLACED ( 339080 95720 ) N ;
- flop258 sg13g2_dfrbp_1 + PLACED ( 353000 95720 ) N ;
- flop259 sg13g2_dfrbp_1 + PLACED ( 366920 95720 ) N ;
- flop260 sg13g2_dfrbp_1 + PLACED ( 380840 95720 ) N ;
- flop261 sg13g2_dfrbp_1 + PLACED ( 394760 95720 ) N ;
- flop262 sg13g2_dfrbp_1 + PLACED ( 408680 95720 ) N ;
- flop263 sg13g2_dfrbp_1 + PLACED ( 422600 95720 ) N ;
- flop264 sg13g2_dfrbp_1 + PLACED ( 436520 95720 ) N ;
- flop265 sg13g2_dfrbp_1 + PLACED ( 450440 95720 ) N ;
- flop266 sg13g2_dfrbp_1 + PLACED ( 464360 95720 ) N ;
- flop267 sg13g2_dfrbp_1 + PLACED ( 478280 95720 ) N ;
- flop268 sg13g2_dfrbp_1 + PLACED ( 492200 95720 ) N ;
- flop269 sg13g2_dfrbp_1 + PLACED ( 506120 95720 ) N ;
- flop270 sg13g2_dfrbp_1 + PLACED ( 520040 95720 ) N ;
- flop271 sg13g2_dfrbp_1 + PLACED ( 533960 95720 ) N ;
- flop272 sg13g2_dfrbp_1 + PLACED ( 547880 95720 ) N ;
- flop273 sg13g2_dfrbp_1 + PLACED ( 561800 95720 ) N ;
- flop274 sg13g2_dfrbp_1 + PLACED ( 575720 95720 ) N ;
- flop275 sg13g2_dfrbp_1 + PLACED ( 589640 95720 ) N ;
- flop276 sg13g2_dfrbp_1 + PLACED ( 603560 95720 ) N ;
- flop277 sg13g2_dfrbp_1 + PLACED ( 617480 95720 ) N ;
- flop278 sg13g2_dfrbp_1 + PLACED ( 631400 95720 ) N ;
- flop279 sg13g2_dfrbp_1 + PLACED ( 645320 95720 ) N ;
- flop280 sg13g2_dfrbp_1 + PLACED ( 659240 95720 ) N ;
- flop281 sg13g2_dfrbp_1 + PLACED ( 673160 95720 ) N ;
- flop282 sg13g2_dfrbp_1 + PLACED ( 687080 95720 ) N ;
- flop283 sg13g2_dfrbp_1 + PLACED ( 701000 95720 ) N ;
- flop284 sg13g2_dfrbp_1 + PLACED ( 714920 95720 ) N ;
- flop285 sg13g2_dfrbp_1 + PLACED ( 728840 95720 ) N ;
- flop286 sg13g2_dfrbp_1 + PLACED ( 742760 95720 ) N ;
- flop287 sg13g2_dfrbp_1 + PLACED ( 756680 95720 ) N ;
- flop288 sg13g2_dfrbp_1 + PLACED ( 770600 95720 ) N ;
- flop289 sg13g2_dfrbp_1 + PLACED ( 784520 95720 ) N ;
- flop290 sg13g2_dfrbp_1 + PLACED ( 798440 95720 ) N ;
- flop291 sg13g2_dfrbp_1 + PLACED ( 5000 99500 ) FS ;
- flop292 sg13g2_dfrbp_1 + PLACED ( 18920 99500 ) FS ;
- flop293 sg13g2_dfrbp_1 + PLACED ( 32840 99500 ) FS ;
- flop294 sg13g2_dfrbp_1 + PLACED ( 46760 99500 ) FS ;
- flop295 sg13g2_dfrbp_1 + PLACED ( 60680 99500 ) FS ;
- flop296 sg13g2_dfrbp_1 + PLACED ( 74600 99500 ) FS ;
- flop297 sg13g2_dfrbp_1 + PLACED ( 88520 99500 ) FS ;
- flop298 sg13g2_dfrbp_1 + PLACED ( 102440 99500 ) FS ;
- flop299 sg13g2_dfrbp_1 + PLACED ( 116360 99500 ) FS ;
- flop300 sg13g2_dfrbp_1 + PLACED ( 130280 99500 ) FS ;
- flop301 sg13g2_dfrbp_1 + PLACED ( 144200 99500 ) FS ;
- flop302 sg13g2_dfrbp_1 + PLACED ( 158120 99500 ) FS ;
- flop303 sg13g2_dfrbp_1 + PLACED ( 172040 99500 ) FS ;
- flop304 sg13g2_dfrbp_1 + PLACED ( 185960 99500 ) FS ;
- flop305 sg13g2_dfrbp_1 + PLACED ( 199880 99500 ) FS ;
- flop306 sg13g2_dfrbp_1 + PLACED ( 213800 99500 ) FS ;
- flop307 sg13g2_dfrbp_1 + PLACED ( 227720 99500 ) FS ;
- flop308 sg13g2_dfrbp_1 + PLACED ( 241640 99500 ) FS ;
- flop309 sg13g2_dfrbp_1 + PLACED ( 255560 99500 ) FS ;
- flop310 sg13g2_dfrbp_1 + PLACED ( 269480 99500 ) FS ;
- flop311 sg13g2_dfrbp_1 + PLACED ( 283400 99500 ) FS ;
- flop312 sg13g2_dfrbp_1 + PLACED ( 297320 99500 ) FS ;
- flop313 sg13g2_dfrbp_1 + PLACED ( 311240 99500 ) FS ;
- flop314 sg13g2_dfrbp_1 + PLACED ( 325160 99500 ) FS ;
- flop315 sg13g2_dfrbp_1 + PLACED ( 339080 99500 ) FS ;
- flop316 sg13g2_dfrbp_1 + PLACED ( 353000 99500 ) FS ;
- flop317 sg13g2_dfrbp_1 + PLACED ( 366920 99500 ) FS ;
- flop318 sg13g2_dfrbp_1 + PLACED ( 380840 99500 ) FS ;
- flop319 sg13g2_dfrbp_1 + PLACED ( 394760 99500 ) FS ;
- flop320 sg13g2_dfrbp_1 + PLACED ( 408680 99500 ) FS ;
- flop321 sg13g2_dfrbp_1 + PLACED ( 422600 99500 ) FS ;
- flop322 sg13g2_dfrbp_1 + PLACED ( 436520 99500 ) FS ;
- flop323 sg13g2_dfrbp_1 + PLACED ( 450440 99500 ) FS ;
- flop324 sg13g2_dfrbp_1 + PLACED ( 464360 99500 ) FS ;
- flop325 sg13g2_dfrbp_1 + PLACED ( 478280 99500 ) FS ;
- flop326 sg13g2_dfrbp_1 + PLACED ( 492200 99500 ) FS ;
- flop327 sg13g2_dfrbp_1 + PLACED ( 506120 99500 ) FS ;
- flop328 sg13g2_dfrbp_1 + PLACED ( 520040 99500 ) FS ;
- flop329 sg13g2_dfrbp_1 + PLACED ( 533960 99500 ) FS ;
- flop330 sg13g2_dfrbp_1 + PLACED ( 547880 99500 ) FS ;
- flop331 sg13g2_dfrbp_1 + PLACED ( 561800 99500 ) FS ;
- flop332 sg13g2_dfrbp_1 + PLACED ( 575720 99500 ) FS ;
- flop333 sg13g2_dfrbp_1 + PLACED ( 589640 99500 ) FS ;
- flop334 sg13g2_dfrbp_1 + PLACED ( 603560 99500 ) FS ;
- flop335 sg13g2_dfrbp_1 + PLACED ( 617480 99500 ) FS ;
- flop336 sg13g2_dfrbp_1 + PLACED ( 631400 99500 ) FS ;
- flop337 sg13g2_dfrbp_1 + PLACED ( 645320 99500 ) FS ;
- flop338 sg13g2_dfrbp_1 + PLACED ( 659240 99500 ) FS ;
- flop339 sg13g2_dfrbp_1 + PLACED ( 673160 99500 ) FS ;
- flop340 sg13g2_dfrbp_1 + PLACED ( 687080 99500 ) FS ;
- flop341 sg13g2_dfrbp_1 + PLACED ( 701000 99500 ) FS ;
- flop342 sg13g2_dfrbp_1 + PLACED ( 714920 99500 ) FS ;
- flop343 sg13g2_dfrbp_1 + PLACED ( 728840 99500 ) FS ;
- flop344 sg13g2_dfrbp_1 + PLACED ( 742760 99500 ) FS ;
- flop345 sg13g2_dfrbp_1 + PLACED ( 756680 99500 ) FS ;
- flop346 sg13g2_dfrbp_1 + PLACED ( 770600 99500 ) FS ;
- flop347 sg13g2_dfrbp_1 + PLACED ( 784520 99500 ) FS ;
- hold1 sg13g2_dlygate4sd3_1 + PLACED ( 798440 99500 ) FS ;
- hold2 sg13g2_dlygate4sd3_1 + PLACED ( 802760 99500 ) FS ;
- hold3 sg13g2_dlygate4sd3_1 + PLACED ( 807080 99500 ) FS ;
- hold4 sg13g2_dlygate4sd3_1 + PLACED ( 5000 103280 ) N ;
- hold5 sg13g2_dlygate4sd3_1 + PLACED ( 9320 103280 ) N ;
- hold6 sg13g2_dlygate4sd3_1 + PLACED ( 13640 103280 ) N ;
- hold7 sg13g2_dlygate4sd3_1 + PLACED ( 17960 103280 ) N ;
- hold8 sg13g2_dlygate4sd3_1 + PLACED ( 22280 103280 ) N ;
- hold9 sg13g2_dlygate4sd3_1 + PLACED ( 26600 103280 ) N ;
- hold10 sg13g2_dlygate4sd3_1 + PLACED ( 30920 103280 ) N ;
- hold11 sg13g2_dlygate4sd3_1 + PLACED ( 35240 103280 ) N ;
- hold12 sg13g2_dlygate4sd3_1 + PLACED ( 39560 103280 ) N ;
- hold13 sg13g2_dlygate4sd3_1 + PLACED ( 43880 103280 ) N ;
- hold14 sg13g2_dlygate4sd3_1 + PLACED ( 48200 103280 ) N ;
- hold15 sg13g2_dlygate4sd3_1 + PLACED ( 52520 103280 ) N ;
- hold16 sg13g2_dlygate4sd3_1 + PLACED ( 56840 103280 ) N ;
- hold17 sg13g2_dlygate4sd3_1 + PLACED ( 61160 103280 ) N ;
- hold18 sg13g2_dlygate4sd3_1 + PLACED ( 65480 103280 ) N ;
- hold19 sg13g2_dlygate4sd3_1 + PLACED ( 69800 103280 ) N ;
- hold20 sg13g2_dlygate4sd3_1 + PLACED ( 74120 103280 ) N ;
- hold21 sg13g2_dlygate4sd3_1 + PLACED ( 78440 103280 ) N ;
- hold22 sg13g2_dlygate4sd3_1 + PLACED ( 82760 103280 ) N ;
- hold23 sg13g2_dlygate4sd3_1 + PLACED ( 87080 103280 ) N ;
- hold24 sg13g2_dlygate4sd3_1 + PLACED ( 91400 103280 ) N ;
- hold25 sg13g2_dlygate4sd3_1 + PLACED ( 95720 103280 ) N ;
- hold26 sg13g2_dlygate4sd3_1 + PLACED ( 100040 103280 ) N ;
- hold27 sg13g2_dlygate4sd3_1 + PLACED ( 104360 103280 ) N ;
- hold28 sg13g2_dlygate4sd3_1 + PLACED ( 108680 103280 ) N ;
- hold29 sg13g2_dlygate4sd3_1 + PLACED ( 113000 103280 ) N ;
- hold30 sg13g2_dlygate4sd3_1 + PLACED ( 117320 103280 ) N ;
- hold31 sg13g2_dlygate4sd3_1 + PLACED ( 121640 103280 ) N ;
- hold32 sg13g2_dlygate4sd3_1 + PLACED ( 125960 103280 ) N ;
- hold33 sg13g2_dlygate4sd3_1 + PLACED ( 130280 103280 ) N ;
- hold34 sg13g2_dlygate4sd3_1 + PLACED ( 134600 103280 ) N ;
- hold35 sg13g2_dlygate4sd3_1 + PLACED ( 138920 103280 ) N ;
- hold36 sg13g2_dlygate4sd3_1 + PLACED ( 143240 103280 ) N ;
- hold37 sg13g2_dlygate4sd3_1 + PLACED ( 147560 103280 ) N ;
- hold38 sg13g2_dlygate4sd3_1 + PLACED ( 151880 103280 ) N ;
- hold39 sg13g2_dlygate4sd3_1 + PLACED ( 156200 103280 ) N ;
- hold40 sg13g2_dlygate4sd3_1 + PLACED ( 160520 103280 ) N ;
- hold41 sg13g2_dlygate4sd3_1 + PLACED ( 164840 103280 ) N ;
- hold42 sg13g2_dlygate4sd3_1 + PLACED ( 169160 103280 ) N ;
- hold43 sg13g2_dlygate4sd3_1 + PLACED ( 173480 103280 ) N ;
- hold44 sg13g2_dlygate4sd3_1 + PLACED ( 177800 103280 ) N ;
- hold45 sg13g2_dlygate4sd3_1 + PLACED ( 182120 103280 ) N ;
- hold46 sg13g2_dlygate4sd3_1 + PLACED ( 186440 103280 ) N ;
- hold47 sg13g2_dlygate4sd3_1 + PLACED ( 190760 103280 ) N ;
- hold48 sg13g2_dlygate4sd3_1 + PLACED ( 195080 103280 ) N ;
- hold49 sg13g2_dlygate4sd3_1 + PLACED ( 199400 103280 ) N ;
- hold50 sg13g2_dlygate4sd3_1 + PLACED ( 203720 103280 ) N ;
- hold51 sg13g2_dlygate4sd3_1 + PLACED ( 208040 103280 ) N ;
- hold52 sg13g2_dlygate4sd3_1 + PLACED ( 212360 103280 ) N ;
- hold53 sg13g2_dlygate4sd3_1 + PLACED ( 216680 103280 ) N ;
- hold54 sg13g2_dlygate4sd3_1 + PLACED ( 221000 103280 ) N ;
- hold55 sg13g2_dlygate4sd3_1 + PLACED ( 225320 103280 ) N ;
- hold56 sg13g2_dlygate4sd3_1 + PLACED ( 229640 103280 ) N ;
- hold57 sg13g2_dlygate4sd3_1 + PLACED ( 233960 103280 ) N ;
- hold58 sg13g2_dlygate4sd3_1 + PLACED ( 238280 103280 ) N ;
- hold59 sg13g2_dlygate4sd3_1 + PLACED ( 242600 103280 ) N ;
- hold60 sg13g2_dlygate4sd3_1 + PLACED ( 246920 103280 ) N ;
- hold61 sg13g2_dlygate4sd3_1 + PLACED ( 251240 103280 ) N ;
- hold62 sg13g2_dlygate4sd3_1 + PLACED ( 255560 103280 ) N ;
- hold63 sg13g2_dlygate4sd3_1 + PLACED ( 259880 103280 ) N ;
- hold64 sg13g2_dlygate4sd3_1 + PLACED ( 264200 103280 ) N ;
- hold65 sg13g2_dlygate4sd3_1 + PLACED ( 268520 103280 ) N ;
- hold66 sg13g2_dlygate4sd3_1 + PLACED ( 272840 103280 ) N ;
- hold67 sg13g2_dlygate4sd3_1 + PLACED ( 277160 103280 ) N ;
- hold68 sg13g2_dlygate4sd3_1 + PLACED ( 281480 103280 ) N ;
- hold69 sg13g2_dlygate4sd3_1 + PLACED ( 285800 103280 ) N ;
- hold70 sg13g2_dlygate4sd3_1 + PLACED ( 290120 103280 ) N ;
- hold71 sg13g2_dlygate4sd3_1 + PLACED ( 294440 103280 ) N ;
- hold72 sg13g2_dlygate4sd3_1 + PLACED ( 298760 103280 ) N ;
- hold73 sg13g2_dlygate4sd3_1 + PLACED ( 303080 103280 ) N ;
- hold74 sg13g2_dlygate4sd3_1 + PLACED ( 307400 103280 ) N ;
- hold75 sg13g2_dlygate4sd3_1 + PLACED ( 311720 103280 ) N ;
- hold76 sg13g2_dlygate4sd3_1 + PLACED ( 316040 103280 ) N ;
- hold77 sg13g2_dlygate4sd3_1 + PLACED ( 320360 103280 ) N ;
- hold78 sg13g2_dlygate4sd3_1 + PLACED ( 324680 103280 ) N ;
- hold79 sg13g2_dlygate4sd3_1 + PLACED ( 329000 103280 ) N ;
- hold80 sg13g2_dlygate4sd3_1 + PLACED ( 333320 103280 ) N ;
- hold81 sg13g2_dlygate4sd3_1 + PLACED ( 337640 103280 ) N ;
- hold82 sg13g2_dlygate4sd3_1 + PLACED ( 341960 103280 ) N ;
- hold83 sg13g2_dlygate4sd3_1 + PLACED ( 346280 103280 ) N ;
- hold84 sg13g2_dlygate4sd3_1 + PLACED ( 350600 103280 ) N ;
- hold85 sg13g2_dlygate4sd3_1 + PLACED ( 354920 103280 ) N ;
- hold86 sg13g2_dlygate4sd3_1 + PLACED ( 359240 103280 ) N ;
- hold87 sg13g2_dlygate4sd3_1 + PLACED ( 363560 103280 ) N ;
- hold88 sg13g2_dlygate4sd3_1 + PLACED ( 367880 103280 ) N ;
- hold89 sg13g2_dlygate4sd3_1 + PLACED ( 372200 103280 ) N ;
- hold90 sg13g2_dlygate4sd3_1 + PLACED ( 376520 103280 ) N ;
- hold91 sg13g2_dlygate4sd3_1 + PLACED ( 380840 103280 ) N ;
- hold92 sg13g2_dlygate4sd3_1 + PLACED ( 385160 103280 ) N ;
- hold93 sg13g2_dlygate4sd3_1 + PLACED ( 389480 103280 ) N ;
- hold94 sg13g2_dlygate4sd3_1 + PLACED ( 393800 103280 ) N ;
- hold95 sg13g2_dlygate4sd3_1 + PLACED ( 398120 103280 ) N ;
- hold96 sg13g2_dlygate4sd3_1 + PLACED ( 402440 103280 ) N ;
- hold97 sg13g2_dlygate4sd3_1 + PLACED ( 406760 103280 ) N ;
- hold98 sg13g2_dlygate4sd3_1 + PLACED ( 411080 103280 ) N ;
- hold99 sg13g2_dlygate4sd3_1 + PLACED ( 415400 103280 ) N ;
- hold100 sg13g2_dlygate4sd3_1 + PLACED ( 419720 103280 ) N ;
- hold101 sg13g2_dlygate4sd3_1 + PLACED ( 424040 103280 ) N ;
- hold102 sg13g2_dlygate4sd3_1 + PLACED ( 428360 103280 ) N ;
- hold103 sg13g2_dlygate4sd3_1 + PLACED ( 432680 103280 ) N ;
- hold104 sg13g2_dlygate4sd3_1 + PLACED ( 437000 103280 ) N ;
- hold105 sg13g2_dlygate4sd3_1 + PLACED ( 441320 103280 ) N ;
- hold106 sg13g2_dlygate4sd3_1 + PLACED ( 445640 103280 ) N ;
- hold107 sg13g2_dlygate4sd3_1 + PLACED ( 449960 103280 ) N ;
- hold108 sg13g2_dlygate4sd3_1 + PLACED ( 454280 103280 ) N ;
- hold109 sg13g2_dlygate4sd3_1 + PLACED ( 458600 103280 ) N ;
- hold110 sg13g2_dlygate4sd3_1 + PLACED ( 462920 103280 ) N ;
- hold111 sg13g2_dlygate4sd3_1 + PLACED ( 467240 103280 ) N ;
- hold112 sg13g2_dlygate4sd3_1 + PLACED ( 471560 103280 ) N ;
- hold113 sg13g2_dlygate4sd3_1 + PLACED ( 475880 103280 ) N ;
- hold114 sg13g2_dlygate4sd3_1 + PLACED ( 480200 103280 ) N ;
- hold115 sg13g2_dlygate4sd3_1 + PLACED ( 484520 103280 ) N ;
- hold116 sg13g2_dlygate4sd3_1 + PLACED ( 488840 103280 ) N ;
- hold117 sg13g2_dlygate4sd3_1 + PLACED ( 493160 103280 ) N ;
- hold118 sg13g2_dlygate4sd3_1 + PLACED ( 497480 103280 ) N ;
- hold119 sg13g2_dlygate4sd3_1 + PLACED ( 501800 103280 ) N ;
- hold120 sg13g2_dlygate4sd3_1 + PLACED ( 506120 103280 ) N ;
- hold121 sg13g2_dlygate4sd3_1 + PLACED ( 510440 103280 ) N ;
- hold122 sg13g2_dlygate4sd3_1 + PLACED ( 514760 103280 ) N ;
- hold123 sg13g2_dlygate4sd3_1 + PLACED ( 519080 103280 ) N ;
- hold124 sg13g2_dlygate4sd3_1 + PLACED ( 523400 103280 ) N ;
- hold125 sg13g2_dlygate4sd3_1 + PLACED ( 527720 103280 ) N ;
- hold126 sg13g2_dlygate4sd3_1 + PLACED ( 532040 103280 ) N ;
- hold127 sg13g2_dlygate4sd3_1 + PLACED ( 536360 103280 ) N ;
- hold128 sg13g2_dlygate4sd3_1 + PLACED ( 540680 103280 ) N ;
- hold129 sg13g2_dlygate4sd3_1 + PLACED ( 545000 103280 ) N ;
- hold130 sg13g2_dlygate4sd3_1 + PLACED ( 549320 103280 ) N ;
- hold131 sg13g2_dlygate4sd3_1 + PLACED ( 553640 103280 ) N ;
- hold132 sg13g2_dlygate4sd3_1 + PLACED ( 557960 103280 ) N ;
- hold133 sg13g2_dlygate4sd3_1 + PLACED ( 562280 103280 ) N ;
- hold134 sg13g2_dlygate4sd3_1 + PLACED ( 566600 103280 ) N ;
- hold135 sg13g2_dlygate4sd3_1 + PLACED ( 570920 103280 ) N ;
- hold136 sg13g2_dlygate4sd3_1 + PLACED ( 575240 103280 ) N ;
- hold137 sg13g2_dlygate4sd3_1 + PLACED ( 579560 103280 ) N ;
- hold138 sg13g2_dlygate4sd3_1 + PLACED ( 583880 103280 ) N ;
- hold139 sg13g2_dlygate4sd3_1 + PLACED ( 588200 103280 ) N ;
- hold140 sg13g2_dlygate4sd3_1 + PLACED ( 592520 103280 ) N ;
- hold141 sg13g2_dlygate4sd3_1 + PLACED ( 596840 103280 ) N ;
- hold142 sg13g2_dlygate4sd3_1 + PLACED ( 601160 103280 ) N ;
- hold143 sg13g2_dlygate4sd3_1 + PLACED ( 605480 103280 ) N ;
- hold144 sg13g2_dlygate4sd3_1 + PLACED ( 609800 103280 ) N ;
- hold145 sg13g2_dlygate4sd3_1 + PLACED ( 614120 103280 ) N ;
- hold146 sg13g2_dlygate4sd3_1 + PLACED ( 618440 103280 ) N ;
- hold147 sg13g2_dlygate4sd3_1 + PLACED ( 622760 103280 ) N ;
- hold148 sg13g2_dlygate4sd3_1 + PLACED ( 627080 103280 ) N ;
- hold149 sg13g2_dlygate4sd3_1 + PLACED ( 631400 103280 ) N ;
- hold150 sg13g2_dlygate4sd3_1 + PLACED ( 635720 103280 ) N ;
- hold151 sg13g2_dlygate4sd3_1 + PLACED ( 640040 103280 ) N ;
- hold152 sg13g2_dlygate4sd3_1 + PLACED ( 644360 103280 ) N ;
- hold153 sg13g2_dlygate4sd3_1 + PLACED ( 648680 103280 ) N ;
- hold154 sg13g2_dlygate4sd3_1 + PLACED ( 653000 103280 ) N ;
- hold155 sg13g2_dlygate4sd3_1 + PLACED ( 657320 103280 ) N ;
- hold156 sg13g2_dlygate4sd3_1 + PLACED ( 661640 103280 ) N ;
- hold157 sg13g2_dlygate4sd3_1 + PLACED ( 665960 103280 ) N ;
- hold158 sg13g2_dlygate4sd3_1 + PLACED ( 670280 103280 ) N ;
- hold159 sg13g2_dlygate4sd3_1 + PLACED ( 674600 103280 ) N ;
- hold160 sg13g2_dlygate4sd3_1 + PLACED ( 678920 103280 ) N ;
- hold161 sg13g2_dlygate4sd3_1 + PLACED ( 683240 103280 ) N ;
- hold162 sg13g2_dlygate4sd3_1 + PLACED ( 687560 103280 ) N ;
- hold163 sg13g2_dlygate4sd3_1 + PLACED ( 691880 103280 ) N ;
- hold164 sg13g2_dlygate4sd3_1 + PLACED ( 696200 103280 ) N ;
- hold165 sg13g2_dlygate4sd3_1 + PLACED ( 700520 103280 ) N ;
- hold166 sg13g2_dlygate4sd3_1 + PLACED ( 704840 103280 ) N ;
- hold167 sg13g2_dlygate4sd3_1 + PLACED ( 709160 103280 ) N ;
- hold168 sg13g2_dlygate4sd3_1 + PLACED ( 713480 103280 ) N ;
- hold169 sg13g2_dlygate4sd3_1 + PLACED ( 717800 103280 ) N ;
- hold170 sg13g2_dlygate4sd3_1 + PLACED ( 722120 103280 ) N ;
- hold171 sg13g2_dlygate4sd3_1 + PLACED ( 726440 103280 ) N ;
- hold172 sg13g2_dlygate4sd3_1 + PLACED ( 730760 103280 ) N ;
- hold173 sg13g2_dlygate4sd3_1 + PLACED ( 735080 103280 ) N ;
- hold174 sg13g2_dlygate4sd3_1 + PLACED ( 739400 103280 ) N ;
- hold175 sg13g2_dlygate4sd3_1 + PLACED ( 743720 103280 ) N ;
- hold176 sg13g2_dlygate4sd3_1 + PLACED ( 748040 103280 ) N ;
- hold177 sg13g2_dlygate4sd3_1 + PLACED ( 752360 103280 ) N ;
- hold178 sg13g2_dlygate4sd3_1 + PLACED ( 756680 103280 ) N ;
- hold179 sg13g2_dlygate4sd3_1 + PLACED ( 761000 103280 ) N ;
- hold180 sg13g2_dlygate4sd3_1 + PLACED ( 765320 103280 ) N ;
- hold181 sg13g2_dlygate4sd3_1 + PLACED ( 769640 103280 ) N ;
- hold182 sg13g2_dlygate4sd3_1 + PLACED ( 773960 103280 ) N ;
- hold183 sg13g2_dlygate4sd3_1 + PLACED ( 778280 103280 ) N ;
- hold184 sg13g2_dlygate4sd3_1 + PLACED ( 782600 103280 ) N ;
- hold185 sg13g2_dlygate4sd3_1 + PLACED ( 786920 103280 ) N ;
- hold186 sg13g2_dlygate4sd3_1 + PLACED ( 791240 103280 ) N ;
- hold187 sg13g2_dlygate4sd3_1 + PLACED ( 795560 103280 ) N ;
- hold188 sg13g2_dlygate4sd3_1 + PLACED ( 799880 103280 ) N ;
- hold189 sg13g2_dlygate4sd3_1 + PLACED ( 804200 103280 ) N ;
- hold190 sg13g2_dlygate4sd3_1 + PLACED ( 808520 103280 ) N ;
- hold191 sg13g2_dlygate4sd3_1 + PLACED ( 5000 107060 ) FS ;
- hold192 sg13g2_dlygate4sd3_1 + PLACED ( 9320 107060 ) FS ;
- hold193 sg13g2_dlygate4sd3_1 + PLACED ( 13640 107060 ) FS ;
- hold194 sg13g2_dlygate4sd3_1 + PLACED ( 17960 107060 ) FS ;
- hold195 sg13g2_dlygate4sd3_1 + PLACED ( 22280 107060 ) FS ;
- hold196 sg13g2_dlygate4sd3_1 + PLACED ( 26600 107060 ) FS ;
- hold197 sg13g2_dlygate4sd3_1 + PLACED ( 30920 107060 ) FS ;
- hold198 sg13g2_dlygate4sd3_1 + PLACED ( 35240 107060 ) FS ;
- hold199 sg13g2_dlygate4sd3_1 + PLACED ( 39560 107060 ) FS ;
- hold200 sg13g2_dlygate4sd3_1 + PLACED ( 43880 107060 ) FS ;
- hold201 sg13g2_dlygate4sd3_1 + PLACED ( 48200 107060 ) FS ;
- hold202 sg13g2_dlygate4sd3_1 + PLACED ( 52520 107060 ) FS ;
- hold203 sg13g2_dlygate4sd3_1 + PLACED ( 56840 107060 ) FS ;
- hold204 sg13g2_dlygate4sd3_1 + PLACED ( 61160 107060 ) FS ;
- hold205 sg13g2_dlygate4sd3_1 + PLACED ( 65480 107060 ) FS ;
- hold206 sg13g2_dlygate4sd3_1 + PLACED ( 69800 107060 ) FS ;
- hold207 sg13g2_dlygate4sd3_1 + PLACED ( 74120 107060 ) FS ;
- hold208 sg13g2_dlygate4sd3_1 + PLACED ( 78440 107060 ) FS ;
- hold209 sg13g2_dlygate4sd3_1 + PLACED ( 82760 107060 ) FS ;
- hold210 sg13g2_dlygate4sd3_1 + PLACED ( 87080 107060 ) FS ;
- hold211 sg13g2_dlygate4sd3_1 + PLACED ( 91400 107060 ) FS ;
- hold212 sg13g2_dlygate4sd3_1 + PLACED ( 95720 107060 ) FS ;
- hold213 sg13g2_dlygate4sd3_1 + PLACED ( 100040 107060 ) FS ;
- hold214 sg13g2_dlygate4sd3_1 + PLACED ( 104360 107060 ) FS ;
- hold215 sg13g2_dlygate4sd3_1 + PLACED ( 108680 107060 ) FS ;
- hold216 sg13g2_dlygate4sd3_1 + PLACED ( 113000 107060 ) FS ;
- hold217 sg13g2_dlygate4sd3_1 + PLACED ( 117320 107060 ) FS ;
- hold218 sg13g2_dlygate4sd3_1 + PLACED ( 121640 107060 ) FS ;
- hold219 sg13g2_dlygate4sd3_1 + PLACED ( 125960 107060 ) FS ;
- hold220 sg13g2_dlygate4sd3_1 + PLACED ( 130280 107060 ) FS ;
- hold221 sg13g2_dlygate4sd3_1 + PLACED ( 134600 107060 ) FS ;
- hold222 sg13g2_dlygate4sd3_1 + PLACED ( 138920 107060 ) FS ;
- hold223 sg13g2_dlygate4sd3_1 + PLACED ( 143240 107060 ) FS ;
- hold224 sg13g2_dlygate4sd3_1 + PLACED ( 147560 107060 ) FS ;
- hold225 sg13g2_dlygate4sd3_1 + PLACED ( 151880 107060 ) FS ;
- hold226 sg13g2_dlygate4sd3_1 + PLACED ( 156200 107060 ) FS ;
- hold227 sg13g2_dlygate4sd3_1 + PLACED ( 160520 107060 ) FS ;
- hold228 sg13g2_dlygate4sd3_1 + PLACED ( 164840 107060 ) FS ;
- hold229 sg13g2_dlygate4sd3_1 + PLACED ( 169160 107060 ) FS ;
- hold230 sg13g2_dlygate4sd3_1 + PLACED ( 173480 107060 ) FS ;
- hold231 sg13g2_dlygate4sd3_1 + PLACED ( 177800 107060 ) FS ;
- hold232 sg13g2_dlygate4sd3_1 + PLACED ( 182120 107060 ) FS ;
- hold233 sg13g2_dlygate4sd3_1 + PLACED ( 186440 107060 ) FS ;
- hold234 sg13g2_dlygate4sd3_1 + PLACED ( 190760 107060 ) FS ;
- hold235 sg13g2_dlygate4sd3_1 + PLACED ( 195080 107060 ) FS ;
- hold236 sg13g2_dlygate4sd3_1 + PLACED ( 199400 107060 ) FS ;
- hold237 sg13g2_dlygate4sd3_1 + PLACED ( 203720 107060 ) FS ;
- hold238 sg13g2_dlygate4sd3_1 + PLACED ( 208040 107060 ) FS ;
- hold239 sg13g2_dlygate4sd3_1 + PLACED ( 212360 107060 ) FS ;
- hold240 sg13g2_dlygate4sd3_1 + PLACED ( 216680 107060 ) FS ;
- FILLER_1 sg13g2_fill_8 + PLACED ( 221000 107060 ) FS ;
- FILLER_2 sg13g2_fill_8 + PLACED ( 224840 107060 ) FS ;
- FILLER_3 sg13g2_fill_8 + PLACED ( 228680 107060 ) FS ;
- FILLER_4 sg13g2_fill_8 + PLACED ( 232520 107060 ) FS ;
- FILLER_5 sg13g2_fill_8 + PLACED ( 236360 107060 ) FS ;
- FILLER_6 sg13g2_fill_8 + PLACED ( 240200 107060 ) FS ;
- FILLER_7 sg13g2_fill_8 + PLACED ( 244040 107060 ) FS ;
- FILLER_8 sg13g2_fill_8 + PLACED ( 247880 107060 ) FS ;
- FILLER_9 sg13g2_fill_8 + PLACED ( 251720 107060 ) FS ;
- FILLER_10 sg13g2_fill_8 + PLACED ( 255560 107060 ) FS ;
- FILLER_11 sg13g2_fill_8 + PLACED ( 259400 107060 ) FS ;
- FILLER_12 sg13g2_fill_8 + PLACED ( 263240 107060 ) FS ;
- FILLER_13 sg13g2_fill_8 + PLACED ( 267080 107060 ) FS ;
- FILLER_14 sg13g2_fill_8 + PLACED ( 270920 107060 ) FS ;
- FILLER_15 sg13g2_fill_8 + PLACED ( 274760 107060 ) FS ;
- FILLER_16 sg13g2_fill_8 + PLACED ( 278600 107060 ) FS ;
- FILLER_17 sg13g2_fill_8 + PLACED ( 282440 107060 ) FS ;
- FILLER_18 sg13g2_fill_8 + PLACED ( 286280 107060 ) FS ;
- FILLER_19 sg13g2_fill_8 + PLACED ( 290120 107060 ) FS ;
- FILLER_20 sg13g2_fill_8 + PLACED ( 293960 107060 ) FS ;
- FILLER_21 sg13g2_fill_8 + PLACED ( 297800 107060 ) FS ;
- FILLER_22 sg13g2_fill_8 + PLACED ( 301640 107060 ) FS ;
- FILLER_23 sg13g2_fill_8 + PLACED ( 305480 107060 ) FS ;
- FILLER_24 sg13g2_fill_8 + PLACED ( 309320 107060 ) FS ;
- FILLER_25 sg13g2_fill_8 + PLACED ( 313160 107060 ) FS ;
- FILLER_26 sg13g2_fill_8 + PLACED ( 317000 107060 ) FS ;
- FILLER_27 sg13g2_fill_8 + PLACED ( 320840 107060 ) FS ;
- FILLER_28 sg13g2_fill_8 + PLACED ( 324680 107060 ) FS ;
- FILLER_29 sg13g2_fill_8 + PLACED ( 328520 107060 ) FS ;
- FILLER_30 sg13g2_fill_8 + PLACED ( 332360 107060 ) FS ;
- FILLER_31 sg13g2_fill_8 + PLACED ( 336200 107060 ) FS ;
- FILLER_32 sg13g2_fill_8 + PLACED ( 340040 107060 ) FS ;
- FILLER_33 sg13g2_fill_8 + PLACED ( 343880 107060 ) FS ;
- FILLER_34 sg13g2_fill_8 + PLACED ( 347720 107060 ) FS ;
- FILLER_35 sg13g2_fill_8 + PLACED ( 351560 107060 ) FS ;
- FILLER_36 sg13g2_fill_8 + PLACED ( 355400 107060 ) FS ;
- FILLER_37 sg13g2_fill_8 + PLACED ( 359240 107060 ) FS ;
- FILLER_38 sg13g2_fill_8 + PLACED ( 363080 107060 ) FS ;
- FILLER_39 sg13g2_fill_8 + PLACED ( 366920 107060 ) FS ;
- FILLER_40 sg13g2_fill_8 + PLACED ( 370760 107060 ) FS ;
- FILLER_41 sg13g2_fill_8 + PLACED ( 374600 107060 ) FS ;
- FILLER_42 sg13g2_fill_8 + PLACED ( 378440 107060 ) FS ;
- FILLER_43 sg13g2_fill_8 + PLACED ( 382280 107060 ) FS ;
- FILLER_44 sg13g2_fill_8 + PLACED ( 386120 107060 ) FS ;
- FILLER_45 sg13g2_fill_8 + PLACED ( 389960 107060 ) FS ;
- FILLER_46 sg13g2_fill_8 + PLACED ( 393800 107060 ) FS ;
- FILLER_47 sg13g2_fill_8 + PLACED ( 397640 107060 ) FS ;
- FILLER_48 sg13g2_fill_8 + PLACED ( 401480 107060 ) FS ;
- FILLER_49 sg13g2_fill_8 + PLACED ( 405320 107060 ) FS ;
- FILLER_50 sg13g2_fill_8 + PLACED ( 409160 107060 ) FS ;
- FILLER_51 sg13g2_fill_8 + PLACED ( 413000 107060 ) FS ;
- FILLER_52 sg13g2_fill_8 + PLACED ( 416840 107060 ) FS ;
- FILLER_53 sg13g2_fill_8 + PLACED ( 420680 107060 ) FS ;
- FILLER_54 sg13g2_fill_8 + PLACED ( 424520 107060 ) FS ;
- FILLER_55 sg13g2_fill_8 + PLACED ( 428360 107060 ) FS ;
- FILLER_56 sg13g2_fill_8 + PLACED ( 432200 107060 ) FS ;
- FILLER_57 sg13g2_fill_8 + PLACED ( 436040 107060 ) FS ;
- FILLER_58 sg13g2_fill_8 + PLACED ( 439880 107060 ) FS ;
- FILLER_59 sg13g2_fill_8 + PLACED ( 443720 107060 ) FS ;
- FILLER_60 sg13g2_fill_8 + PLACED ( 447560 107060 ) FS ;
END COMPONENTS
END DESIGN
