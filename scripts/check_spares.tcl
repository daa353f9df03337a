# Spare cells and decaps

source scripts/check_common.tcl
load_targets
set block [open_layout]

set units [dict keys $reach_limits]
set gate_kinds {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1
                sg13g2_xor2_1 sg13g2_buf_2}

proc centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Driver of a net, or ""
proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Spares as the place stage listed them
set listed [dict create]
set file [open $::env(SPARE_LIST) r]
foreach line [split [string trim [read $file]] "\n"] {
  if {[llength $line] != 7 || ![string is double -strict [lindex $line 4]] || ![string is double -strict [lindex $line 5]]} {
    fail "unreadable line in $::env(SPARE_LIST): $line"
    continue
  }
  lassign $line name master cluster role x y orient
  dict set listed $name [list $master $role $x $y $orient]
}
close $file
puts "check: [dict size $listed] spare cells listed by the place stage"

# Spares that a metal-only change has put to use, where its list is given
set used [dict create]
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set file [open $::env(USED_SPARES) r]
  foreach line [split [string trim [read $file]] "\n"] {
    if {[string match #* $line]} continue
    dict set used [lindex $line 0] [lindex $line 1]
  }
  close $file
  puts "check: [dict size $used] spare cells in use by the change"
}

# Every listed spare is there, unchanged, and nothing else is named spare_
set found [dict create]
set counts [dict create]
set by_kind [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  dict set found $name 1
  if {![dict exists $listed $name]} {
    fail "$name is a spare that the place stage did not list"
    continue
  }
  lassign [dict get $listed $name] master role x y orient
  set master_now [[$inst getMaster] getName]
  lassign [$inst getLocation] at_x at_y
  if {$master_now ne $master} {
    fail "$name was $master and is $master_now"
  }
  if {abs([um $at_x] - $x) > 0.005 || abs([um $at_y] - $y) > 0.005 || [$inst getOrient] ne $orient} {
    fail [format "%s moved from %.2f %.2f %s to %.2f %.2f %s" $name $x $y $orient [um $at_x] [um $at_y] [$inst getOrient]]
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  set kind [expr {$role in {clk_core clk_axi clk_panel} ? "flop_$role" : $master_now}]
  dict incr counts $kind
  dict lappend by_kind $kind $inst
}
dict for {name entry} $listed {
  if {![dict exists $found $name]} {
    fail "$name ([lindex $entry 0]) was removed"
  }
}

# Counts by kind against the plan
dict for {kind count} $planned_spares {
  set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  set line [format "%-16s %4d of %4d planned" $kind $have $count]
  if {$have != $count} {
    fail $line
  } else {
    pass $line
  }
}

# Gates and ties: inputs on a spare tie, outputs open; a gate in use drives a net and has
# no input left on a tie
foreach inst [concat {*}[lmap kind $gate_kinds { expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : {}} }]] {
  if {[dict exists $used [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {$net eq "NULL"} {
        fail "$pin of a spare in use is open"
      } elseif {[$iterm isInputSignal] && [driver_of $net] ne "" && [string match spare_*_tie* [[driver_of $net] getName]]} {
        fail "$pin of a spare in use is still tied"
      }
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      set driver [driver_of $net]
      if {$driver eq "" || ![string match spare_*_tie* [$driver getName]]} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not tied by a spare tie cell"
      }
    } elseif {$net ne "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
    }
  }
}

# The first clock gate above a clock net, through buffers and inverters, or ""
proc clock_gate_above {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*gcp_* $master]} {
      return [$driver getName]
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return ""
    }
    set net [[$driver getFirstInput] getNet]
  }
  return ""
}

# Flip-flops: the domain's clock, D low, reset high, an ungated leaf, scan enable and a place on a chain
foreach domain {clk_core clk_axi clk_panel} {
  set kind flop_$domain
  if {![dict exists $by_kind $kind]} continue
  foreach inst [dict get $by_kind $kind] {
    set name [$inst getName]
    set clock [source_port [[$inst findITerm CLK] getNet]]
    if {$clock ne $domain} {
      fail "$name is clocked from '$clock', not $domain"
    }
    set gate [clock_gate_above [[$inst findITerm CLK] getNet]]
    if {$gate ne ""} {
      fail "$name is clocked through the clock gate $gate, not from an ungated leaf"
    }
    foreach {pin tie} {D sg13g2_tielo RESET_B sg13g2_tiehi} {
      set driver [driver_of [[$inst findITerm $pin] getNet]]
      if {$pin eq "D" && [dict exists $used $name]} {
        if {$driver eq "" || [[$driver getMaster] getName] eq $tie} {
          fail "$name is in use and its D is not driven by the change"
        }
        continue
      }
      if {$driver eq "" || [[$driver getMaster] getName] ne $tie} {
        fail "$name/$pin is not on a $tie"
      }
    }
    if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
      fail "$name/SCE is not on scan_en"
    }
    if {[driver_of [[$inst findITerm SCD] getNet]] eq "" && [llength [[[$inst findITerm SCD] getNet] getBTerms]] == 0} {
      fail "$name/SCD is not on a chain"
    }
    set next [[$inst findITerm Q] getNet]
    set on_chain 0
    for {set depth 0} {$depth < 8 && $next ne "NULL" && !$on_chain} {incr depth} {
      set onward "NULL"
      if {[llength [$next getBTerms]]} {
        set on_chain 1
      }
      foreach iterm [$next getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set on_chain 1
        } elseif {[is_buffer $load]} {
          set onward [[$load getFirstOutput] getNet]
        }
      }
      set next $onward
    }
    if {!$on_chain} {
      fail "$name/Q reaches no scan input or scan output"
    }
  }
}

# Distance from each register of a listed unit to the nearest spare of each kind, and to
# the nearest spare flip-flop of its own domain, counted along x and y
set places [dict create]
dict for {kind insts} $by_kind {
  dict set places $kind [lmap inst $insts { centre $inst }]
}
proc nearest {point kind} {
  if {![dict exists $::places $kind]} {
    return 1e9
  }
  lassign $point x y
  set best 1e9
  foreach spare [dict get $::places $kind] {
    lassign $spare sx sy
    set best [expr {min($best, abs($x - $sx) + abs($y - $sy))}]
  }
  return $best
}
set registers [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || [string match spare_* [$inst getName]]} continue
  set unit [lindex [split [$inst getName] .] 0]
  if {$unit in $units} {
    dict lappend registers $unit [list [centre $inst] [source_port [[$inst findITerm CLK] getNet]] [$inst getName]]
  }
}
foreach unit $units {
  if {![dict exists $registers $unit]} {
    fail "no register of $unit found"
    continue
  }
  set worst_gate 0.0
  set worst_kind ""
  set worst_flop [dict create]
  foreach register [dict get $registers $unit] {
    lassign $register point domain name
    foreach kind $gate_kinds {
      set distance [nearest $point $kind]
      if {$distance > $worst_gate} {
        set worst_gate $distance
        set worst_kind "$kind, from [string map {\\ {}} $name] at [format {%.0f %.0f} {*}$point]"
      }
    }
    set distance [nearest $point flop_$domain]
    if {![dict exists $worst_flop $domain] || $distance > [lindex [dict get $worst_flop $domain] 0]} {
      dict set worst_flop $domain [list $distance "from [string map {\\ {}} $name] at [format {%.0f %.0f} {*}$point]"]
    }
  }
  set line [format "%-10s %4d registers, farthest gate spare %.0f um (%s)" $unit \
              [llength [dict get $registers $unit]] $worst_gate $worst_kind]
  set reach_limit [dict get $reach_limits $unit]
  if {$worst_gate > $reach_limit} {
    fail "$line, over $reach_limit"
  } else {
    pass $line
  }
  dict for {domain farthest} $worst_flop {
    lassign $farthest distance register
    set line [format "%-10s farthest %s spare flip-flop %.0f um (%s)" $unit $domain $distance $register]
    if {$distance >= 1e9} {
      set line [format "%-10s no %s spare flip-flop" $unit $domain]
    }
    if {$distance > $reach_limit} {
      fail "$line, over $reach_limit"
    } else {
      pass $line
    }
  }
}

# Decaps by region, with the standard-cell area beside them
proc value_of {table key default} {
  expr {[dict exists $table $key] ? [dict get $table $key] : $default}
}
set regions [decap_regions $block]
set decaps [dict create]
set decap_area [dict create]
set cell_area [dict create]
set decap_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  lassign [centre $inst] x y
  set where [decap_region $regions $x $y]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match sg13g2_decap_* [$master getName]]} {
    dict incr decaps $where
    dict set decap_area $where [expr {[value_of $decap_area $where 0.0] + $area}]
    lassign [$inst getLocation] at_x at_y
    lappend decap_names "[$inst getName] [$master getName] $at_x $at_y"
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    dict set cell_area $where [expr {[value_of $cell_area $where 0.0] + $area}]
  }
}
dict for {where least} $least_decaps {
  set count [value_of $decaps $where 0]
  set line [format "decaps in %-13s %6d cells, %8.0f um2, beside %8.0f um2 of standard cells" $where $count \
              [value_of $decap_area $where 0.0] [value_of $cell_area $where 0.0]]
  if {$count < $least} {
    fail "$line, under the planned $least"
  } else {
    pass $line
  }
}

# The decaps of the start layout, where one is given, are all there unchanged
set decap_names [lsort $decap_names]
if {[info exists ::env(DECAP_START)] && $::env(DECAP_START) ne ""} {
  set file [open $::env(DECAP_START) r]
  set start [lsort [split [string trim [read $file]] "\n"]]
  close $file
  set missing 0
  foreach line $start {
    if {[lsearch -sorted $decap_names $line] < 0} {
      incr missing
    }
  }
  set line "[llength $decap_names] decaps against [llength $start] in the start layout, $missing missing or moved"
  if {$missing || [llength $decap_names] != [llength $start]} {
    fail $line
  } else {
    pass $line
  }
}
if {[info exists ::env(DECAP_LIST)] && $::env(DECAP_LIST) ne ""} {
  set file [open $::env(DECAP_LIST) w]
  puts $file [join $decap_names "\n"]
  close $file
}

# Every spare in use is a listed spare of its master
dict for {name master} $used {
  if {![dict exists $listed $name] || [lindex [dict get $listed $name] 0] ne $master} {
    fail "$name is in use as $master but is no listed spare of that master"
  }
}

verdict spares
