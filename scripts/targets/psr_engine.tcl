# Layout targets of the four-slice block

# Outline
set die_size {3160 1977}
set aspect_range {1.4 1.6}
set core_inset 20.0

# Macros: master, lower-left corner and orientation of each slot
set macro_slots {
  RM_IHPSG13_1P_2048x64_c2_bm_bist 20.0 1331.34 R0
  RM_IHPSG13_1P_2048x64_c2_bm_bist 806.48 1331.34 R0
  RM_IHPSG13_1P_2048x64_c2_bm_bist 1592.96 1331.34 R0
  RM_IHPSG13_1P_2048x64_c2_bm_bist 20.0 20.0 MX
  RM_IHPSG13_1P_2048x64_c2_bm_bist 814.48 20.0 MX
  RM_IHPSG13_1P_2048x64_c2_bm_bist 1608.96 20.0 MX
  RM_IHPSG13_1P_2048x64_c2_bm_bist 2513.46 1173.56 R270
  RM_IHPSG13_1P_512x64_c2_bm_bist 2318.4 928.8 R0
  RM_IHPSG13_1P_1024x32_c2_bm_bist 638.0 820.79 MX
  RM_IHPSG13_1P_512x32_c2_bm_bist 92.92 780.7 R90
  RM_IHPSG13_1P_512x32_c2_bm_bist 396.66 780.7 R270
  RM_IHPSG13_2P_512x32_c2_bm_bist 2479.89 20.0 R90
  RM_IHPSG13_2P_512x32_c2_bm_bist 2819.66 20.0 R270
}

# Keep-out of standard cells at a macro's pin edge and at its other edges
set keep_out_pin_edge 10.0
set keep_out_side 10.0

# Pins: ports, edge, stretches of that edge and layers
set pin_rules {
  {cap_* dsc_* scan_* test_mode} west {{700 860} {880 1080} {1100 1260}} {Metal3}
  {s_axi_* irq clk_axi rst_axi_n} north {{2422 2508}} {Metal2 Metal4}
  {clk_core rst_core_n} south {{1598.96 1608.96}} {Metal2 Metal4}
  {so_* clk_panel rst_panel_n} south {{2704.66 2814.66}} {Metal2 Metal4}
}
set pin_orders {}

# After the second ECO the scanout bus stands on the east edge, south to north from
# so_data[0], 2.52 um apart from y 31.50 um
set eco_pin_rules {
  {so_*} east {{18.89 69.31}} {Metal3}
}
set eco_pin_orders {}

# Routing and scan
set top_routing_layer Metal5
set scan_chains {clk_core 14 clk_axi 1 clk_panel 1}

# Spare cells of each kind, flip-flops by domain
set planned_spares {
  sg13g2_nand2_1 122 sg13g2_nor2_1 122 sg13g2_inv_1 122 sg13g2_a21oi_1 61 sg13g2_o21ai_1 61
  sg13g2_mux2_1 61 sg13g2_xor2_1 61 sg13g2_buf_2 61 sg13g2_tielo 183 sg13g2_tiehi 59
  flop_clk_core 59 flop_clk_axi 4 flop_clk_panel 19
}

# Largest distance from a register of each unit to the nearest spare gate of every kind
# and to the nearest spare flip-flop of its domain, along x and y
set reach_limits {u_axi 220 u_alloc 370 u_merge 300 u_scanout 350 u_timing 370 u_capture 300}

# Decaps: least count in each region
set least_decaps {band 6252 bank6_channel 340 east_column 1447}

# Regions from the banks: the band ends east at the north row's last bank, and bank6's
# channel lies between that bank and bank6, north of the band
proc decap_regions {block} {
  set regions [dict create band_east 0.0 band_north 1e9]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_2048x64_c2_bm_bist"} continue
    set box [$inst getBBox]
    if {[$box dx] > [$box dy] && [um [$box yMin]] > 1000.0} {
      dict set regions band_east [expr {max([dict get $regions band_east], [um [$box xMax]])}]
      dict set regions band_north [expr {min([dict get $regions band_north], [um [$box yMin]])}]
    } elseif {[$box dy] > [$box dx]} {
      dict set regions bank6_west [um [$box xMin]]
    }
  }
  return $regions
}

proc decap_region {regions x y} {
  if {$x < [dict get $regions band_east]} {
    return band
  }
  if {$y > [dict get $regions band_north] && $x < [dict get $regions bank6_west]} {
    return bank6_channel
  }
  return east_column
}
