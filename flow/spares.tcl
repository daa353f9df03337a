# Spare cells

# Gates of each cluster, with their count
set spare_gates {
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_inv_1 2
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
  sg13g2_buf_2 1
}
set spare_flop sg13g2_sdfrbpq_1

# A tie cell drives eight pins at most, the kit's fanout limit
set spare_tie_fanout 8

# Grid pitch, how far a grid point may move to free rows, and the least distance between
# two clusters, so that two points moved off one macro do not both take a cluster. The
# north end of bank6's channel, under the AXI4-Lite pins and registers, takes clusters at
# half the pitch.
set spare_pitch 200.0
set spare_reach 150.0
set spare_spacing 150.0
set spare_axi_spacing 90.0
set spare_axi_depth 150.0

# Row width of one gate set above, which has 22 inputs, of a tie cell and of a flip-flop
set spare_gate_width 26.4
set spare_cell_width 1.92
set spare_flop_width 16.8

proc spare_um {value} {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc spare_dbu {value} {
  expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Grid places that take a cluster. By default the AXI4-Lite channel takes clusters under its
# pins alone. In the four-slice floorplan that channel is bank6's, the tightest, and
# clusters further south push the channel's logic into the band's north-east corner, where
# global routing then overflows at the directory's west corners. A block's own file may
# replace this rule.
proc spare_wanted {regions x y} {
  expr {![in_axi_channel $regions $x $y] || [near_axi_pins $regions $x $y]}
}

# Regions of the block and what a cluster holds in each
source $::env(BLOCK_DIR)/spares.tcl

# Widths of a cluster's gate row, with its tie cells, and of its flop row
proc spare_widths {contents} {
  lassign $contents sets domains
  set inputs [expr {$sets * 22 + [llength $domains]}]
  set ties [expr {($inputs + $::spare_tie_fanout - 1) / $::spare_tie_fanout + 1}]
  list [expr {$sets * $::spare_gate_width + $ties * $::spare_cell_width}] [expr {[llength $domains] * $::spare_flop_width}]
}

# Free stretches of each row, in um: the row less placement blockages and placed cells
proc spare_free_rows {} {
  set block [ord::get_db_block]
  set blocked {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
  }
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [spare_um [$box yMin]]
    set y1 [spare_um [$box yMax]]
    set stretches [list [list [spare_um [$box xMin]] [spare_um [$box xMax]]]]
    foreach cut $blocked {
      lassign $cut cx0 cy0 cx1 cy1
      if {$cy1 <= $y0 || $cy0 >= $y1} continue
      set kept {}
      foreach stretch $stretches {
        lassign $stretch a b
        if {$cx1 <= $a || $cx0 >= $b} {
          lappend kept $stretch
          continue
        }
        if {$cx0 > $a} {
          lappend kept [list $a $cx0]
        }
        if {$cx1 < $b} {
          lappend kept [list $cx1 $b]
        }
      }
      set stretches $kept
    }
    lappend rows [list $y0 $y1 $row $stretches]
  }
  lsort -real -index 0 $rows
}

# Nearest spot to a grid point where the gate row and the flop row above it both have room
# for what a cluster there holds
proc spare_anchor {rows regions grid_x grid_y} {
  set best {}
  set by_height [dict create]
  foreach row $rows {
    dict lappend by_height [format %.2f [lindex $row 0]] $row
  }
  foreach lower $rows {
    lassign $lower y0 y1 row stretches
    if {abs($y0 - $grid_y) > $::spare_reach} continue
    set site [spare_um [[$row getSite] getWidth]]
    set origin [spare_um [lindex [$row getOrigin] 0]]
    set above [format %.2f $y1]
    set uppers [expr {[dict exists $by_height $above] ? [dict get $by_height $above] : {}}]
    foreach stretch $stretches {
      lassign $stretch a b
      set x [expr {min(max($grid_x, $a), $b)}]
      lassign [spare_widths [spare_contents $regions $x $y0]] gate_row flop_row
      set width [expr {max($gate_row, $flop_row)}]
      set x [expr {min($x, $b - $width)}]
      set x [expr {$origin + ceil(($x - $origin) / $site - 1e-6) * $site}]
      if {$x < $a - 1e-6 || $x + $gate_row > $b + 1e-6} continue
      set upper_row ""
      foreach upper $uppers {
        lassign $upper upper_y0 upper_y1 candidate upper_stretches
        foreach upper_stretch $upper_stretches {
          lassign $upper_stretch ua ub
          if {$ua <= $x + 1e-6 && $x + $flop_row <= $ub + 1e-6} {
            set upper_row $candidate
          }
        }
      }
      if {$upper_row eq ""} continue
      set distance [expr {abs($x - $grid_x) + abs($y0 - $grid_y)}]
      if {$distance <= $::spare_reach && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $x $y0 $row $upper_row]
      }
    }
  }
  return $best
}

# Put a cell at x in a row, fixed, in the row's orientation; returns the x after it
proc spare_place {name master row x} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient [$row getOrient]
  $inst setLocation [spare_dbu $x] [lindex [$row getOrigin] 1]
  $inst setPlacementStatus FIRM
  return [list $inst [expr {$x + [spare_um [$cell getWidth]]}]]
}

# Net of a port
proc spare_port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net eq "NULL"} {
    error "spares: port $name has no net"
  }
  return $net
}

# Place the clusters on the grid, tie their inputs and write the list of spare cells
proc place_spares {report} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set west [spare_um [$core xMin]]
  set south [spare_um [$core yMin]]
  set east [spare_um [$core xMax]]
  set north [spare_um [$core yMax]]
  set rows [spare_free_rows]
  set scan_enable [spare_port_net scan_en]
  set regions [spare_regions]
  set anchors {}
  set lines {}
  set cluster 0

  # Grid points, with the half-pitch points of bank6's channel
  set points {}
  for {set grid_x $west} {$grid_x <= $east} {set grid_x [expr {$grid_x + $::spare_pitch}]} {
    for {set grid_y $south} {$grid_y <= $north} {set grid_y [expr {$grid_y + $::spare_pitch / 2}]} {
      set half [expr {round(($grid_y - $south) / ($::spare_pitch / 2)) % 2}]
      if {!$half || [near_axi_pins $regions $grid_x $grid_y]} {
        lappend points [list $grid_x $grid_y]
      }
    }
  }

  foreach point $points {
    lassign $point grid_x grid_y
    set anchor [spare_anchor $rows $regions $grid_x $grid_y]
    if {$anchor eq ""} continue
    lassign $anchor distance x y row upper_row

    # Skip the places that the block keeps free of clusters
    if {![spare_wanted $regions $x $y]} continue
    set near 0
    set spacing [expr {[near_axi_pins $regions $x $y] ? $::spare_axi_spacing : $::spare_spacing}]
    foreach other $anchors {
      lassign $other other_x other_y
      if {abs($x - $other_x) + abs($y - $other_y) < $spacing} {
        set near 1
      }
    }
    if {!$near} {
      lappend anchors [list $x $y]
      lassign [spare_contents $regions $x $y] sets domains
      set id $cluster
      set prefix [format "spare_c%02d" $id]
      incr cluster

      # Gates in the lower row, flip-flops in the row above
      set inputs {}
      set at $x
      dict for {master count} $::spare_gates {
        set kind [regsub {^sg13g2_(.*)_\d+$} $master {\1}]
        for {set n 0} {$n < $sets * $count} {incr n} {
          lassign [spare_place ${prefix}_$kind$n $master $row $at] inst at
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              lappend inputs $iterm
            }
          }
          lappend lines [list [$inst getName] $master $id gate]
        }
      }
      set flop_at $x
      set resets {}
      set counts {}
      foreach domain $domains {
        dict incr counts $domain
        set n [expr {[dict get $counts $domain] - 1}]
        set name ${prefix}_flop_[string range $domain 4 end]$n
        lassign [spare_place $name $::spare_flop $upper_row $flop_at] inst flop_at
        [$inst findITerm CLK] connect [spare_port_net $domain]
        [$inst findITerm SCE] connect $scan_enable
        lappend inputs [$inst findITerm D]
        lappend resets [$inst findITerm RESET_B]
        lappend lines [list $name $::spare_flop $id $domain]
      }

      # Tie the inputs low and the resets high, eight pins a tie cell
      foreach {level master pin pins} [list low sg13g2_tielo L_LO $inputs high sg13g2_tiehi L_HI $resets] {
        for {set first 0} {$first < [llength $pins]} {incr first $::spare_tie_fanout} {
          set n [expr {$first / $::spare_tie_fanout}]
          lassign [spare_place ${prefix}_tie$level$n $master $row $at] tie at
          set net [odb::dbNet_create $block ${prefix}_tie${level}${n}_net]
          [$tie findITerm $pin] connect $net
          foreach iterm [lrange $pins $first [expr {$first + $::spare_tie_fanout - 1}]] {
            $iterm connect $net
          }
          lappend lines [list [$tie getName] $master $id tie]
        }
      }
      if {abs($at - $x - [lindex [spare_widths [list $sets $domains]] 0]) > 1e-6} {
        error "spares: cluster $prefix takes [expr {$at - $x}] um in its gate row"
      }
    }
  }

  # Hold the gates and ties
  hold_spares

  # Write the list: name, cell, cluster, role, place and orientation
  set file [open $report w]
  foreach line $lines {
    lassign $line name master cluster role
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $file [format "%s %s %d %s %.2f %.2f %s" $name $master $cluster $role [spare_um $x] [spare_um $y] [$inst getOrient]]
  }
  close $file
  puts "spares: $cluster clusters, [llength $lines] cells"
}

# Set the spare gates, ties and tie nets don't-touch, or again after a stage has lifted its
# holds. The flip-flops stay free: the tree builder stops at a don't-touch register, and
# the repairs must be able to buffer the scan path from its output.
proc hold_spares {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![string match spare_*_flop_* $name]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_*_net [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}
