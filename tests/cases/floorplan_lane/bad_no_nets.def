VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bbfb_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 60480 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 396 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 N DO 396 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 396 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 15120 N DO 396 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 4800 18900 N DO 396 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 4800 22680 N DO 396 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 4800 26460 N DO 396 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 4800 30240 N DO 396 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 4800 34020 N DO 396 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 4800 37800 N DO 396 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 4800 41580 N DO 396 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 4800 45360 N DO 396 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 4800 49140 N DO 396 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 4800 52920 N DO 396 BY 1 STEP 480 0 ;
COMPONENTS 20 ;
    - u_hist0.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 115000 41580 ) N ;
    - u_hist1.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 60000 41580 ) N ;
    - u_hist2.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 4800 41580 ) N ;
    - g0 sg13g2_nand2_1 + PLACED ( 4800 3780 ) N ;
    - g1 sg13g2_nand2_1 + PLACED ( 100800 3780 ) N ;
    - g2 sg13g2_nand2_1 + PLACED ( 4800 7560 ) FS ;
    - g3 sg13g2_nand2_1 + PLACED ( 100800 7560 ) FS ;
    - g4 sg13g2_nand2_1 + PLACED ( 4800 11340 ) N ;
    - g5 sg13g2_nand2_1 + PLACED ( 100800 11340 ) N ;
    - g6 sg13g2_nand2_1 + SOURCE TIMING + PLACED ( 4800 15120 ) FS ;
    - g7 sg13g2_nand2_1 + PLACED ( 100800 15120 ) FS ;
    - g8 sg13g2_nand2_1 + PLACED ( 4800 18900 ) N ;
    - g9 sg13g2_nand2_1 + PLACED ( 100800 18900 ) N ;
    - f00 sg13g2_sdfrbpq_1 + PLACED ( 4800 22680 ) FS ;
    - f01 sg13g2_sdfrbpq_1 + PLACED ( 52800 22680 ) FS ;
    - f02 sg13g2_sdfrbpq_1 + PLACED ( 100800 22680 ) FS ;
    - f10 sg13g2_sdfrbpq_1 + PLACED ( 100800 26460 ) N ;
    - f11 sg13g2_sdfrbpq_1 + PLACED ( 52800 26460 ) N ;
    - f12 sg13g2_sdfrbpq_1 + PLACED ( 4800 26460 ) N ;
    - fill0 sg13g2_fill_8 + PLACED ( 160000 30240 ) FS ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -500 ) ( 150 500 )
        + FIXED ( 170400 500 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -500 ) ( 150 500 )
        + FIXED ( 172320 500 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -500 ) ( 150 500 )
        + FIXED ( 174240 500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -500 ) ( 150 500 )
        + FIXED ( 176160 500 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -500 ) ( 150 500 )
        + FIXED ( 178080 500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -500 ) ( 150 500 )
        + FIXED ( 180000 500 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -500 ) ( 150 500 )
        + FIXED ( 181920 500 ) N ;
END PINS
END DESIGN
