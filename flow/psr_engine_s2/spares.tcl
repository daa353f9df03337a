# Spare regions of the two-slice block

# The AXI4-Lite channel runs south from the AXI4-Lite pins, 40 um beyond them on each side,
# as deep as a turned bank
set spare_axi_margin 40.0
set spare_channel_depth 784.48

# Grid points on the link table would move to the rows along its pin edge, 80 um south of
# the band's own grid points, which reach the band's east end better. Those rows, 50 um
# deep, take no cluster.
set spare_link_edge 50.0

# Edges of the band, the middle channel and the timing-generator channel, from the macros:
# the banks stand turned, R90 with its pins east and R270 with its pins west
proc spare_regions {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_north [spare_um [$core yMax]]
  set middle [expr {([spare_um [$core yMin]] + $core_north) / 2}]
  set axi_pins {}
  foreach bterm [$block getBTerms] {
    if {[string match s_axi_* [$bterm getName]]} {
      lassign [$bterm getFirstPinLocation] found x y
      lappend axi_pins [spare_um $x]
    }
  }
  set regions [dict create axi_west [expr {[tcl::mathfunc::min {*}$axi_pins] - $::spare_axi_margin}] \
    axi_east [expr {[tcl::mathfunc::max {*}$axi_pins] + $::spare_axi_margin}] \
    axi_south [expr {$core_north - $::spare_channel_depth}] core_north $core_north \
    band_south 0.0 band_north 1e9 middle_west 1e9 middle_east 1e9 capture_east 0.0 directory_west 1e9 \
    south_row_east 0.0 panel_west 1e9 timing_south 0.0 timing_north 1e9 link_west 1e9 link_east 0.0 link_north 0.0]

  # Banks
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_2048x64_c2_bm_bist"} continue
    set box [$inst getBBox]
    lassign [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]] x0 y0 x1 y1
    lappend banks [list $x0 $x1 [$inst getOrient]]
    if {$y0 < $middle} {
      dict set regions band_south [expr {max([dict get $regions band_south], $y1)}]
      dict set regions south_row_east [expr {max([dict get $regions south_row_east], $x1)}]
    } else {
      dict set regions band_north [expr {min([dict get $regions band_north], $y0)}]
    }
    if {[$inst getOrient] eq "R90"} {
      dict set regions middle_west [expr {min([dict get $regions middle_west], $x1)}]
    }
  }
  foreach bank $banks {
    lassign $bank x0 x1 orientation
    if {$orientation eq "R270" && $x0 > [dict get $regions middle_west]} {
      dict set regions middle_east [expr {min([dict get $regions middle_east], $x0)}]
    }
  }

  # Capture buffers, directory, scanout buffers with the timing-generator channel between
  # them, and the link table
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
      dict set regions capture_east [expr {max([dict get $regions capture_east], [spare_um [$box xMax]])}]
    } elseif {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
      dict set regions directory_west [spare_um [$box xMin]]
    } elseif {$master eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
      dict set regions panel_west [expr {min([dict get $regions panel_west], [spare_um [$box xMin]])}]
      if {[$inst getOrient] eq "MX"} {
        dict set regions timing_south [spare_um [$box yMax]]
      } else {
        dict set regions timing_north [spare_um [$box yMin]]
      }
    } elseif {$master eq "RM_IHPSG13_1P_1024x32_c2_bm_bist"} {
      dict set regions link_west [spare_um [$box xMin]]
      dict set regions link_east [spare_um [$box xMax]]
      dict set regions link_north [spare_um [$box yMax]]
    }
  }
  return $regions
}

proc in_axi_channel {regions x y} {
  expr {$x > [dict get $regions axi_west] && $x < [dict get $regions axi_east] && $y > [dict get $regions axi_south]}
}

proc near_axi_pins {regions x y} {
  expr {[in_axi_channel $regions $x $y] && $y > [dict get $regions core_north] - $::spare_axi_depth}
}

proc in_timing_channel {regions x y} {
  expr {$x > [dict get $regions panel_west] && $y > [dict get $regions timing_south] && $y < [dict get $regions timing_north]}
}

proc above_link_table {regions x y} {
  expr {$x > [dict get $regions link_west] && $x < [dict get $regions link_east] && $y > [dict get $regions link_north]}
}

# The control units lie in the band's two ends, the west and east channels and the
# south-east corner, and the clusters stand on the whole grid there. Elsewhere the spares are
# thinned to stay near 1% of the cell area. The middle channel outside the band holds the
# banks' ports alone, and the strip between bank6 and the scanout buffers slice logic alone,
# so neither takes a cluster. The band's middle, between the capture buffers and the
# directory, holds the slices and the crossbar and takes clusters in its north half only.
proc spare_wanted {regions x y} {
  dict with regions {}
  set in_band [expr {$y > $band_south && $y < $band_north}]
  if {!$in_band && $x > $middle_west && $x < $middle_east} {
    return 0
  }
  if {$y < $band_south && $x > $south_row_east && $x < $panel_west} {
    return 0
  }
  if {$in_band && $x > $capture_east && $x < $directory_west && $y < ($band_south + $band_north) / 2} {
    return 0
  }
  expr {![above_link_table $regions $x $y] || $y > $link_north + $::spare_link_edge}
}

# What a cluster at x y holds: gate sets and flip-flop domains. The core domain is
# everywhere. The AXI4-Lite channel holds the AXI domain, and the panel domain lies along
# the east edge: in the AXI4-Lite channel, above the link table and in the
# timing-generator channel. The clusters under the AXI4-Lite pins have two gate sets and
# two AXI flip-flops.
proc spare_contents {regions x y} {
  if {[near_axi_pins $regions $x $y]} {
    return {2 {clk_core clk_axi clk_axi}}
  }
  if {[in_axi_channel $regions $x $y]} {
    return {1 {clk_core clk_panel clk_axi}}
  }
  if {[in_timing_channel $regions $x $y] || [above_link_table $regions $x $y]} {
    return {1 {clk_core clk_panel}}
  }
  return {1 {clk_core}}
}
