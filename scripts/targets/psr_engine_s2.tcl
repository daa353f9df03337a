# Layout targets of the two-slice block

# Outline
set die_size {2880.96 1901.34}
set aspect_range {1.4 1.6}
set core_inset 20.0

# Macros: master, lower-left corner and orientation of each slot. The banks stand turned
# in two rows, bank0 to bank3 north and bank4 to bank6 south.
set macro_slots {
  RM_IHPSG13_1P_2048x64_c2_bm_bist 130.0 1097.96 R270
  RM_IHPSG13_1P_2048x64_c2_bm_bist 758.7 1097.96 R90
  RM_IHPSG13_1P_2048x64_c2_bm_bist 1495.4 1097.96 R270
  RM_IHPSG13_1P_2048x64_c2_bm_bist 2124.1 1097.96 R90
  RM_IHPSG13_1P_2048x64_c2_bm_bist 130.0 20.0 R270
  RM_IHPSG13_1P_2048x64_c2_bm_bist 758.7 20.0 R90
  RM_IHPSG13_1P_2048x64_c2_bm_bist 1495.4 20.0 R270
  RM_IHPSG13_1P_512x64_c2_bm_bist 1505.4 896.62 R0
  RM_IHPSG13_1P_1024x32_c2_bm_bist 2444.64 589.54 MX
  RM_IHPSG13_1P_512x32_c2_bm_bist 140.0 814.48 MX
  RM_IHPSG13_1P_512x32_c2_bm_bist 566.64 896.62 R0
  RM_IHPSG13_2P_512x32_c2_bm_bist 2175.79 20.0 MX
  RM_IHPSG13_2P_512x32_c2_bm_bist 2175.79 359.77 R0
}

# Keep-out of standard cells at a macro's pin edge and at its other edges
set keep_out_pin_edge 10.0
set keep_out_side 4.0

# Pins: ports, edge, stretches of that edge and layers. Capture, descriptors and scan
# follow each other on the west edge across the band, the AXI4-Lite port lies over the
# east channel, the core clock enters the middle channel from the south, and the scanout
# bus leaves the timing-generator channel on the east edge.
set pin_rules {
  {cap_*} west {{834.12 901.32}} {Metal3}
  {dsc_*} west {{901.32 1012.2}} {Metal3}
  {scan_* test_mode} west {{1012.2 1069.32}} {Metal3}
  {s_axi_* irq clk_axi rst_axi_n} north {{2750.8 2861.28}} {Metal2 Metal4}
  {clk_core rst_core_n} south {{1385.4 1495.4}} {Metal2 Metal4}
  {so_*} east {{273.42 326.34}} {Metal3}
  {clk_panel rst_panel_n} east {{263.34 268.38}} {Metal3}
}

# Scanout bus south to north, 2.52 um apart, with the panel clock and reset south of it
set pin_orders {
  {so_data[0] so_data[1] so_data[2] so_data[3] so_data[4] so_data[5] so_data[6] so_data[7] so_data[8]
   so_data[9] so_data[10] so_data[11] so_data[12] so_data[13] so_data[14] so_data[15] so_data[16]
   so_data[17] so_de so_hsync so_vsync} east 274.68 2.52
  {clk_panel rst_panel_n} east 267.12 -2.52
}
set eco_pin_rules {}
set eco_pin_orders {}

# Routing and scan
set top_routing_layer Metal5
set scan_chains {clk_core 14 clk_axi 1 clk_panel 1}

# Spare cells of each kind, flip-flops by domain
set planned_spares {
  sg13g2_nand2_1 74 sg13g2_nor2_1 74 sg13g2_inv_1 74 sg13g2_a21oi_1 37 sg13g2_o21ai_1 37
  sg13g2_mux2_1 37 sg13g2_xor2_1 37 sg13g2_buf_2 37 sg13g2_tielo 114 sg13g2_tiehi 36
  flop_clk_core 36 flop_clk_axi 5 flop_clk_panel 9
}

# Largest distance from a register of each unit to the nearest spare gate of every kind
# and to the nearest spare flip-flop of its domain, along x and y
set reach_limits {u_axi 230 u_alloc 230 u_merge 230 u_scanout 230 u_timing 230 u_capture 230}

# Decaps: least count in each region, a tenth under the first placement's, since the
# counts follow the gaps that placement leaves
set least_decaps {band 2630 west_channel 860 middle_channel 960 east_channel 330 south_east 710}

# Regions: the band between the bank rows, the west, middle and east channels outside it,
# and the south-east corner east of bank6
proc decap_regions {block} {
  dict create band_south 804.48 band_north 1097.96 west_channel_east 130.0 middle_west 1385.4 middle_east 1495.4 \
    east_channel_west 2750.8 corner_west 2122.1
}

proc decap_region {regions x y} {
  dict with regions {}
  if {$y > $band_south && $y < $band_north} {
    return band
  }
  if {$x < $west_channel_east} {
    return west_channel
  }
  if {$x > $middle_west && $x < $middle_east} {
    return middle_channel
  }
  if {$x > $east_channel_west && $y > $band_north} {
    return east_channel
  }
  if {$x > $corner_west && $y < $band_south} {
    return south_east
  }
  return elsewhere
}
