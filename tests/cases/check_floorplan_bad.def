# ============================================================================
# check_floorplan_bad.def : partition with planted floorplan and scan faults
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2c_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1821600 793800 ) ;
ROW row_0 CoreSite 7680 7560 N DO 3747 BY 1 STEP 480 0 ;
ROW row_1 CoreSite 7680 775440 FS DO 3747 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
- data0 RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 7680 152520 ) N ;
- data1 RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 812160 152520 ) N ;
- tag0 RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 7680 7560 ) FS ;
- tag1 RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 812160 7560 ) N ;
- flop0 sg13g2_sdfrbp_1 + PLACED ( 1700160 400680 ) N ;
- flop1 sg13g2_sdfrbp_1 + PLACED ( 400320 75600 ) N ;
- buffer0 sg13g2_buf_1 + PLACED ( 1700160 404460 ) FS ;
END COMPONENTS
PINS 8 ;
- bank_clk + NET bank_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -400 -400 ) ( 400 400 ) + PLACED ( 1821600 20160 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -400 -400 ) ( 400 400 ) + PLACED ( 1821600 40320 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -400 -400 ) ( 400 400 ) + PLACED ( 1821600 42840 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -400 -400 ) ( 400 400 ) + PLACED ( 1821600 45360 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -400 -400 ) ( 400 400 ) + PLACED ( 1821600 47880 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -400 -400 ) ( 400 400 ) + PLACED ( 1821600 50400 ) N ;
- req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -400 -400 ) ( 400 400 ) + PLACED ( 900000 793800 ) S ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER Metal5 ( -1000 -1000 ) ( 1000 1000 ) + FIXED ( 1821600 600000 ) N ;
END PINS
NETS 8 ;
- bank_clk ( PIN bank_clk ) ( flop0 CLK ) ( flop1 CLK ) ;
- scan_en ( PIN scan_en ) ( flop0 SCE ) ( flop1 SCE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( flop0 SCD ) ;
- chain0 ( flop0 Q ) ( buffer0 A ) ;
- chain0_buffered ( buffer0 X ) ( flop1 SCD ) ;
- scan_out[0] ( PIN scan_out[0] ) ( flop1 Q ) ;
- scan_in[1] ( PIN scan_in[1] ) ;
- req_valid ( PIN req_valid ) ( flop0 D ) ( flop1 D ) ;
END NETS
END DESIGN
