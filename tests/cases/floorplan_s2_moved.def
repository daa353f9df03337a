VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_s2_moved ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2880960 1901340 ) ;
ROW ROW_0 CoreSite 19680 18900 N DO 5920 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 19680 1878660 FS DO 5920 BY 1 STEP 480 0 ;
COMPONENTS 15 ;
- bank0 RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 130000 1097960 ) E ;
- bank1 RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 758700 1097960 ) W ;
- bank2 RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 1495400 1097960 ) E ;
- bank3 RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 2124100 1097960 ) W ;
- bank4 RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 130000 20000 ) E ;
- bank5 RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 758700 20000 ) W ;
- bank6 RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 1495400 20000 ) W ;
- dir RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1505400 896620 ) N ;
- link RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 2424640 589540 ) FS ;
- capture0 RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 140000 814480 ) FS ;
- capture1 RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 566640 896620 ) N ;
- scanout0 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 2175790 20000 ) FS ;
- scanout1 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 2175790 359770 ) N ;
- pin_edge_cell sg13g2_inv_1 + PLACED ( 122560 1500660 ) N ;
- side_edge_cell sg13g2_inv_1 + PLACED ( 650000 810480 ) N ;
END COMPONENTS
PINS 24 ;
- so_data[0] + NET so_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 2880810 274680 ) N ;
- so_data[1] + NET so_data[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 2880810 279720 ) N ;
- so_data[2] + NET so_data[2] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 2880810 277200 ) N ;
- so_data[3] + NET so_data[3] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 2880810 282240 ) N ;
- so_data[4] + NET so_data[4] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 2880810 284760 ) N ;
- so_data[5] + NET so_data[5] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 2880810 287280 ) N ;
- so_data[6] + NET so_data[6] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 2880810 289800 ) N ;
- so_data[7] + NET so_data[7] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 2880810 292320 ) N ;
- so_data[8] + NET so_data[8] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 2880810 294840 ) N ;
- so_data[9] + NET so_data[9] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 2880810 297360 ) N ;
- so_data[10] + NET so_data[10] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 2880810 299880 ) N ;
- so_data[11] + NET so_data[11] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 2880810 302400 ) N ;
- so_data[12] + NET so_data[12] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 2880810 304920 ) N ;
- so_data[13] + NET so_data[13] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 2880810 307440 ) N ;
- so_data[14] + NET so_data[14] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 2880810 309960 ) N ;
- so_data[15] + NET so_data[15] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 2880810 312480 ) N ;
- so_data[16] + NET so_data[16] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 2880810 315000 ) N ;
- so_data[17] + NET so_data[17] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 2880810 317520 ) N ;
- so_de + NET so_de + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 2790000 150 ) N ;
- so_hsync + NET so_hsync + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 2880810 322560 ) N ;
- so_vsync + NET so_vsync + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 2880810 325080 ) N ;
- clk_panel + NET clk_panel + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 2880810 267120 ) N ;
- rst_panel_n + NET rst_panel_n + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 2880810 264600 ) N ;
- cap_valid + NET cap_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 150 834960 ) N ;
END PINS
NETS 24 ;
- so_data[0] ( PIN so_data[0] ) + USE SIGNAL ;
- so_data[1] ( PIN so_data[1] ) + USE SIGNAL ;
- so_data[2] ( PIN so_data[2] ) + USE SIGNAL ;
- so_data[3] ( PIN so_data[3] ) + USE SIGNAL ;
- so_data[4] ( PIN so_data[4] ) + USE SIGNAL ;
- so_data[5] ( PIN so_data[5] ) + USE SIGNAL ;
- so_data[6] ( PIN so_data[6] ) + USE SIGNAL ;
- so_data[7] ( PIN so_data[7] ) + USE SIGNAL ;
- so_data[8] ( PIN so_data[8] ) + USE SIGNAL ;
- so_data[9] ( PIN so_data[9] ) + USE SIGNAL ;
- so_data[10] ( PIN so_data[10] ) + USE SIGNAL ;
- so_data[11] ( PIN so_data[11] ) + USE SIGNAL ;
- so_data[12] ( PIN so_data[12] ) + USE SIGNAL ;
- so_data[13] ( PIN so_data[13] ) + USE SIGNAL ;
- so_data[14] ( PIN so_data[14] ) + USE SIGNAL ;
- so_data[15] ( PIN so_data[15] ) + USE SIGNAL ;
- so_data[16] ( PIN so_data[16] ) + USE SIGNAL ;
- so_data[17] ( PIN so_data[17] ) + USE SIGNAL ;
- so_de ( PIN so_de ) + USE SIGNAL ;
- so_hsync ( PIN so_hsync ) + USE SIGNAL ;
- so_vsync ( PIN so_vsync ) + USE SIGNAL ;
- clk_panel ( PIN clk_panel ) + USE SIGNAL ;
- rst_panel_n ( PIN rst_panel_n ) + USE SIGNAL ;
- cap_valid ( PIN cap_valid ) + USE SIGNAL ;
END NETS
END DESIGN
