# Spare regions of the two-slice block

# The AXI4-Lite channel runs south from the AXI4-Lite pins, 40 um beyond them on each side,
# as deep as a turned bank; the panel domain lies east of the scanout buffers' west edge
set spare_axi_margin 40.0
set spare_channel_depth 784.48

proc spare_regions {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set axi_pins {}
  foreach bterm [$block getBTerms] {
    if {[string match s_axi_* [$bterm getName]]} {
      lassign [$bterm getFirstPinLocation] found x y
      lappend axi_pins [spare_um $x]
    }
  }
  set panel_west 1e9
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
      set panel_west [expr {min($panel_west, [spare_um [[$inst getBBox] xMin]])}]
    }
  }
  set core_north [spare_um [$core yMax]]
  dict create axi_west [expr {[tcl::mathfunc::min {*}$axi_pins] - $::spare_axi_margin}] \
    axi_east [expr {[tcl::mathfunc::max {*}$axi_pins] + $::spare_axi_margin}] \
    axi_south [expr {$core_north - $::spare_channel_depth}] core_north $core_north panel_west $panel_west
}

proc in_axi_channel {regions x y} {
  expr {$x > [dict get $regions axi_west] && $x < [dict get $regions axi_east] && $y > [dict get $regions axi_south]}
}

proc near_axi_pins {regions x y} {
  expr {[in_axi_channel $regions $x $y] && $y > [dict get $regions core_north] - $::spare_axi_depth}
}

# What a cluster at x y holds: gate sets and flip-flop domains. The core domain is
# everywhere and the panel domain east of the scanout buffers' west edge. The clusters
# under the AXI4-Lite pins have two gate sets and two AXI flip-flops.
proc spare_contents {regions x y} {
  if {[near_axi_pins $regions $x $y]} {
    return {2 {clk_core clk_panel clk_axi clk_axi}}
  }
  if {$x > [dict get $regions panel_west]} {
    return {1 {clk_core clk_panel}}
  }
  return {1 {clk_core}}
}
