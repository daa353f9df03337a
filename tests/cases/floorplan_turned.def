VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_turned ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3160000 1977000 ) ;
ROW ROW_0 CoreSite 19680 18900 N DO 6501 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 19680 1954260 FS DO 6501 BY 1 STEP 480 0 ;
COMPONENTS 13 ;
- bank0 RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 20000 1331340 ) N ;
- bank1 RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 806480 1331340 ) N ;
- bank2 RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 1592960 1331340 ) N ;
- bank3 RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 20000 20000 ) FS ;
- bank4 RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 814480 20000 ) FS ;
- bank5 RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 1608960 20000 ) FS ;
- bank6 RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 2513460 1173560 ) N ;
- dir RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2315680 932220 ) N ;
- link RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 638000 820790 ) FS ;
- capture0 RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 92920 780700 ) W ;
- capture1 RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 396660 780700 ) E ;
- scanout0 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 2479890 20000 ) W ;
- scanout1 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 2819660 20000 ) E ;
END COMPONENTS
PINS 2 ;
- so_de + NET so_de + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 3159850 760000 ) N ;
- cap_valid + NET cap_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 150 780000 ) N ;
END PINS
NETS 2 ;
- so_de ( PIN so_de ) + USE SIGNAL ;
- cap_valid ( PIN cap_valid ) + USE SIGNAL ;
END NETS
END DESIGN
