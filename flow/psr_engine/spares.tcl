# Spare regions of the four-slice block

# Edges of the band and of bank6's channel, from the banks: the band ends east at the north
# row's last bank, and bank6's channel lies between that bank and bank6, north of the band
proc spare_regions {} {
  set core [[ord::get_db_block] getCoreArea]
  set regions [dict create band_east 0.0 band_north 1e9 core_north [spare_um [$core yMax]]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_2048x64_c2_bm_bist"} continue
    set box [$inst getBBox]
    if {[$box dx] > [$box dy] && [spare_um [$box yMin]] > 1000.0} {
      dict set regions band_east [expr {max([dict get $regions band_east], [spare_um [$box xMax]])}]
      dict set regions band_north [expr {min([dict get $regions band_north], [spare_um [$box yMin]])}]
    } elseif {[$box dy] > [$box dx]} {
      dict set regions bank6_west [spare_um [$box xMin]]
    }
  }
  return $regions
}

proc in_axi_channel {regions x y} {
  expr {$x > [dict get $regions band_east] && $x < [dict get $regions bank6_west] && $y > [dict get $regions band_north]}
}

proc near_axi_pins {regions x y} {
  expr {[in_axi_channel $regions $x $y] && $y > [dict get $regions core_north] - $::spare_axi_depth}
}

# What a cluster at x y holds: gate sets and flip-flop domains. The core domain is
# everywhere and the panel domain east of the band. The clusters under the AXI4-Lite pins
# have two gate sets and two AXI flip-flops.
proc spare_contents {regions x y} {
  if {[near_axi_pins $regions $x $y]} {
    return {2 {clk_core clk_panel clk_axi clk_axi}}
  }
  if {$x > [dict get $regions band_east]} {
    return {1 {clk_core clk_panel}}
  }
  return {1 {clk_core}}
}
