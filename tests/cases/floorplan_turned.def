VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_turned ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3260000 2145000 ) ;
ROW ROW_0 CoreSite 19680 18900 N DO 6709 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 19680 2120580 FS DO 6709 BY 1 STEP 480 0 ;
COMPONENTS 13 ;
- bank0 RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 20000 1497660 ) N ;
- bank1 RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 824480 1497660 ) N ;
- bank2 RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 1628960 1497660 ) N ;
- bank3 RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 20000 20000 ) FS ;
- bank4 RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 824480 20000 ) FS ;
- bank5 RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 1628960 20000 ) FS ;
- bank6 RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 2613300 1339880 ) N ;
- dir RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2450000 650000 ) FS ;
- link RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 2823360 964000 ) N ;
- capture0 RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 20000 797000 ) FS ;
- capture1 RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 20000 1156660 ) N ;
- scanout0 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 2554510 20000 ) FS ;
- scanout1 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 2554510 390230 ) N ;
END COMPONENTS
PINS 2 ;
- so_de + NET so_de + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 3259850 300000 ) N ;
- cap_valid + NET cap_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 150 1100000 ) N ;
END PINS
NETS 2 ;
- so_de ( PIN so_de ) + USE SIGNAL ;
- cap_valid ( PIN cap_valid ) + USE SIGNAL ;
END NETS
END DESIGN
