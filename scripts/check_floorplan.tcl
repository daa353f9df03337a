# Floorplan and scan check

source scripts/check_common.tcl
set block [open_layout]
set tolerance 1.0

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
if {abs($width - 3160) > $tolerance || abs($height - 1977) > $tolerance} {
  fail "die is $width x $height um, the plan has 3160 x 1977"
} else {
  pass "die 3160 x 1977 um"
}
set aspect [expr {$width / $height}]
if {$aspect < 1.4 || $aspect > 1.6} {
  fail [format "aspect %.3f, the plan keeps 1.4 to 1.6" $aspect]
} else {
  pass [format "aspect %.3f" $aspect]
}
foreach {edge inset} [list west [um [$core xMin]] south [um [$core yMin]] \
                           east [expr {$width - [um [$core xMax]]}] north [expr {$height - [um [$core yMax]]}]] {
  if {abs($inset - 20.0) > 1.2} {
    fail "core inset on the $edge is $inset um, not 20"
  }
}

# Macros: master, lower-left corner and orientation of each slot in the plan
set slots {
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
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 13} {
  fail "[llength $macros] macros, the plan has 13"
}
foreach {master x y orientation} $slots {
  set found ""
  foreach inst $macros {
    set box [$inst getBBox]
    if {abs([um [$box xMin]] - $x) <= $tolerance && abs([um [$box yMin]] - $y) <= $tolerance} {
      set found $inst
    }
  }
  if {$found eq ""} {
    fail "no macro at $x $y ($master)"
  } elseif {[[$found getMaster] getName] ne $master} {
    fail "[$found getName] at $x $y is a [[$found getMaster] getName], the plan has $master"
  } elseif {[$found getOrient] ne $orientation} {
    fail "[$found getName] at $x $y is turned [$found getOrient], the plan has $orientation"
  } elseif {![$found isFixed] && [$found getPlacementStatus] ne "FIRM"} {
    fail "[$found getName] is not fixed"
  } else {
    pass "[$found getName] at $x $y $orientation"
  }
}

# Keep-outs: no standard cell within 10 um of a macro
set keep_out 10.0
set crowded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set halo [$macro getBBox]
    set dx [expr {max([um [$halo xMin]] - [um [$box xMax]], [um [$box xMin]] - [um [$halo xMax]], 0)}]
    set dy [expr {max([um [$halo yMin]] - [um [$box yMax]], [um [$box yMin]] - [um [$halo yMax]], 0)}]
    if {max($dx, $dy) < $keep_out - 0.01} {
      if {[incr crowded] <= 5} {
        fail "[$inst getName] lies [format %.2f [expr {max($dx, $dy)}]] um from [$macro getName]"
      }
    }
  }
}
if {$crowded} {
  fail "$crowded cells inside the 10 um keep-out of a macro"
} else {
  pass "no cell inside the 10 um keep-out of a macro"
}

# Pins: edge, stretch of that edge and layers, by port name
set pin_rules {
  {cap_* dsc_* scan_* test_mode} west {{700 860} {880 1080} {1100 1260}} {Metal3}
  {s_axi_* irq clk_axi rst_axi_n} north {{2422 2508}} {Metal2 Metal4}
  {clk_core rst_core_n} south {{1598.96 1608.96}} {Metal2 Metal4}
  {so_* clk_panel rst_panel_n} south {{2704.66 2814.66}} {Metal2 Metal4}
}

# After the second ECO the scanout bus stands on the east edge, south to north from
# so_data[0], 2.52 um apart from y 31.50 um
set eco_pins [expr {[info exists ::env(ECO_PINS)] && $::env(ECO_PINS)}]
if {$eco_pins} {
  lappend pin_rules {so_*} east {{18.89 69.31}} {Metal3}
}
set misplaced 0
set pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr pins
  set name [$bterm getName]
  set rule ""
  foreach {patterns edge stretches layers} $pin_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set rule [list $edge $stretches $layers]
      }
    }
  }
  if {$rule eq ""} {
    fail "port $name has no place in the plan"
    incr misplaced
    continue
  }
  lassign $rule edge stretches layers
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set placed 1
      set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
      set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
      set layer [[$box getTechLayer] getName]
      set side [expr {$x < 1 ? "west" : $x > $width - 1 ? "east" : $y < 1 ? "south" : $y > $height - 1 ? "north" : "inside"}]
      set along [expr {$side in {west east} ? $y : $x}]
      set inside 0
      foreach stretch $stretches {
        if {$along >= [lindex $stretch 0] && $along <= [lindex $stretch 1]} {
          set inside 1
        }
      }
      if {$side ne $edge || !$inside || $layer ni $layers} {
        if {[incr misplaced] <= 10} {
          fail "port $name on the $side edge at [format %.2f $along] um on $layer, the plan has $edge $stretches on $layers"
        }
      }
    }
  }
  if {!$placed} {
    fail "port $name is not placed"
    incr misplaced
  }
}
if {$misplaced} {
  fail "$misplaced of $pins ports off their edge"
} else {
  pass [expr {$eco_pins ? "$pins ports on their edges, the scanout bus on the east" : "$pins ports on their edges, none on the east"}]
}

# Routing layers in the flow's settings
set top_layer ""
foreach script [glob flow/*.tcl $::env(BLOCK_DIR)/*.tcl] {
  set file [open $script]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_routing_layers\s.*-signal\s+\S+-(\S+)} $line -> layer]} {
      if {$layer ne "Metal5"} {
        fail "$script routes signals up to $layer, the plan stops at Metal5"
      }
      set top_layer $layer
    }
  }
  close $file
}
set routing [$block getMaxRoutingLayer]
if {$top_layer eq ""} {
  fail "no set_routing_layers -signal in the flow"
} elseif {$routing > 0 && [[[ord::get_db_tech] findRoutingLayer $routing] getName] ne "Metal5"} {
  fail "the layout routes up to [[[ord::get_db_tech] findRoutingLayer $routing] getName]"
} else {
  pass "signals route on Metal5 and below"
}

# Scan chains

# Loads that a net reaches through buffers and inverters
proc reached {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set out [[$inst getFirstOutput] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      }
    }
  }
  return $found
}

# A first stage samples a reset port or a flop of an asynchronous clock
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {rst_core_n rst_axi_n rst_panel_n}} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || (![is_scan_flop $driver] && ![is_buffer $driver])} {
      return 0
    }
    if {[is_scan_flop $driver]} {
      set other [source_port [[$driver findITerm CLK] getNet]]
      return [expr {($domain eq "clk_panel") != ($other eq "clk_panel")}]
    }
    set net [[$driver getFirstInput] getNet]
  }
  return 0
}

set flops {}
set plain 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
  } elseif {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain} {
  fail "$plain flops have no scan input"
}
if {![llength $flops]} {
  fail "the layout holds no scan flops"
}
set unenabled 0
foreach inst $flops {
  if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
    incr unenabled
  }
}
if {$unenabled} {
  fail "$unenabled scan flops are not enabled by scan_en"
}

set stitched 0
set chains 0
for {set chain 0} {$chain < 16} {incr chain} {
  set domain [expr {$chain < 14 ? "clk_core" : $chain == 14 ? "clk_axi" : "clk_panel"}]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "chain $chain has no scan_in port"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set ended ""
  while {$length <= [llength $flops]} {
    set next [reached $net]
    if {[llength $next] != 1} {
      fail "chain $chain splits or stops after $length flops: [llength $next] scan loads"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set ended $object
      break
    }
    set clock [source_port [[$object findITerm CLK] getNet]]
    if {$clock ne $domain} {
      fail "chain $chain ($domain) passes [$object getName], clocked by '$clock'"
      break
    }
    incr length
    set last $object
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain stops at [$object getName], whose Q is open"
      break
    }
  }
  if {$ended eq ""} continue
  if {$ended ne "scan_out\[$chain\]"} {
    fail "chain $chain ends at $ended"
  } elseif {$length == 0} {
    fail "chain $chain holds no flops"
  } elseif {[first_stage $last $domain]} {
    fail "chain $chain ends on [$last getName], the first stage of a synchronizer"
  } else {
    pass "chain $chain in $domain, $length flops"
    incr chains
    incr stitched $length
  }
}
if {$chains != 16} {
  fail "[expr {16 - $chains}] of 16 chains are not whole"
}
if {$stitched != [llength $flops]} {
  fail "the chains hold $stitched of [llength $flops] scan flops"
} else {
  pass "the chains hold all [llength $flops] scan flops"
}

verdict floorplan
