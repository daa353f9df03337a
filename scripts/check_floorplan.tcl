# Floorplan and scan check

source scripts/check_common.tcl
load_targets
set block [open_layout]
set tolerance 1.0

# Outline
lassign $die_size plan_width plan_height
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
if {abs($width - $plan_width) > $tolerance || abs($height - $plan_height) > $tolerance} {
  fail "die is $width x $height um, the plan has $plan_width x $plan_height"
} else {
  pass "die $plan_width x $plan_height um"
}
lassign $aspect_range least_aspect most_aspect
set aspect [expr {$width / $height}]
if {$aspect < $least_aspect || $aspect > $most_aspect} {
  fail [format "aspect %.3f, the plan keeps %.2f to %.2f" $aspect $least_aspect $most_aspect]
} else {
  pass [format "aspect %.3f" $aspect]
}
foreach {edge inset} [list west [um [$core xMin]] south [um [$core yMin]] \
                           east [expr {$width - [um [$core xMax]]}] north [expr {$height - [um [$core yMax]]}]] {
  if {abs($inset - $core_inset) > 1.2} {
    fail "core inset on the $edge is $inset um, not $core_inset"
  }
}

# Macros in their slots, fixed
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set slot_count [expr {[llength $macro_slots] / 4}]
if {[llength $macros] != $slot_count} {
  fail "[llength $macros] macros, the plan has $slot_count"
}
foreach {master x y orientation} $macro_slots {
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

# Keep-outs: each macro's box widened on every side, and a deeper strip along the edge that
# holds its pins, as long as that edge
source flow/macros.tcl
set halos {}
foreach macro $macros {
  set box [$macro getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
  set side $keep_out_side
  set pin_side [pin_edge $macro]
  set around [list [expr {$x0 - $side}] [expr {$y0 - $side}] [expr {$x1 + $side}] [expr {$y1 + $side}]]
  set depth $keep_out_pin_edge
  switch $pin_side {
    west { set strip [list [expr {$x0 - $depth}] $y0 $x0 $y1] }
    east { set strip [list $x1 $y0 [expr {$x1 + $depth}] $y1] }
    south { set strip [list $x0 [expr {$y0 - $depth}] $x1 $y0] }
    north { set strip [list $x0 $y1 $x1 [expr {$y1 + $depth}]] }
  }
  lappend halos [list $macro $pin_side [list $around $strip]]
}
set keep_out_text [expr {$keep_out_pin_edge == $keep_out_side ? "the $keep_out_side um keep-out" :
                         "the keep-out ($keep_out_pin_edge um at the pin edge, $keep_out_side um elsewhere)"}]
set crowded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
  foreach halo $halos {
    lassign $halo macro pin_side regions
    set inside 0
    foreach region $regions {
      lassign $region hx0 hy0 hx1 hy1
      if {$x1 > $hx0 + 0.01 && $x0 < $hx1 - 0.01 && $y1 > $hy0 + 0.01 && $y0 < $hy1 - 0.01} {
        set inside 1
      }
    }
    if {$inside} {
      if {[incr crowded] <= 5} {
        set edge [$macro getBBox]
        set dx [expr {max([um [$edge xMin]] - $x1, $x0 - [um [$edge xMax]], 0)}]
        set dy [expr {max([um [$edge yMin]] - $y1, $y0 - [um [$edge yMax]], 0)}]
        fail "[$inst getName] lies [format %.2f [expr {max($dx, $dy)}]] um from [$macro getName], pins $pin_side"
      }
    }
  }
}
if {$crowded} {
  fail "$crowded cells inside $keep_out_text of a macro"
} else {
  pass "no cell inside $keep_out_text of a macro"
}

# Pins: edge, stretch of that edge and layers, by port name. After the second ECO the
# scanout bus stands on the east edge.
set eco_pins [expr {[info exists ::env(ECO_PINS)] && $::env(ECO_PINS)}]
if {$eco_pins} {
  lappend pin_rules {*}$eco_pin_rules
  lappend pin_orders {*}$eco_pin_orders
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
  pass [expr {$eco_pins ? "$pins ports on their edges, the scanout bus on the east" : "$pins ports on their edges"}]
}

# Ports in order along an edge: each at its place from the first, one pitch apart
foreach {names edge first pitch} $pin_orders {
  set along $first
  set out_of_order 0
  foreach name $names {
    set bterm [$block findBTerm $name]
    set at ""
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
          set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
          set at [expr {$edge in {west east} ? $y : $x}]
          set side [expr {$x < 1 ? "west" : $x > $width - 1 ? "east" : $y < 1 ? "south" : $y > $height - 1 ? "north" : "inside"}]
        }
      }
    }
    if {$at eq "" || $side ne $edge || abs($at - $along) > 0.01} {
      set found [expr {$at eq "" ? "not placed" : [format "on the %s edge at %.2f um" $side $at]}]
      fail [format "port %s %s, the plan has the %s edge at %.2f um" $name $found $edge $along]
      incr out_of_order
    }
    set along [expr {$along + $pitch}]
  }
  if {$out_of_order} {
    fail "$out_of_order of [llength $names] ports out of their order on the $edge edge"
  } else {
    pass [format "%d ports in order on the %s edge from %.2f um, %.2f um apart" [llength $names] $edge $first $pitch]
  }
}

# Routing layers in the flow's settings
set top_layer ""
foreach script [glob flow/*.tcl $::env(BLOCK_DIR)/*.tcl] {
  set file [open $script]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_routing_layers\s.*-signal\s+\S+-(\S+)} $line -> layer]} {
      if {$layer ne $top_routing_layer} {
        fail "$script routes signals up to $layer, the plan stops at $top_routing_layer"
      }
      set top_layer $layer
    }
  }
  close $file
}
set routing [$block getMaxRoutingLayer]
if {$top_layer eq ""} {
  fail "no set_routing_layers -signal in the flow"
} elseif {$routing > 0 && [[[ord::get_db_tech] findRoutingLayer $routing] getName] ne $top_routing_layer} {
  fail "the layout routes up to [[[ord::get_db_tech] findRoutingLayer $routing] getName]"
} else {
  pass "signals route on $top_routing_layer and below"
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

set domains {}
dict for {clock count} $scan_chains {
  lappend domains {*}[lrepeat $count $clock]
}
set stitched 0
set chains 0
foreach domain $domains chain [lsearch -all $domains *] {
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
if {$chains != [llength $domains]} {
  fail "[expr {[llength $domains] - $chains}] of [llength $domains] chains are not whole"
}
if {$stitched != [llength $flops]} {
  fail "the chains hold $stitched of [llength $flops] scan flops"
} else {
  pass "the chains hold all [llength $flops] scan flops"
}

verdict floorplan
