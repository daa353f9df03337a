# Decoupling cells

set decap_cells {sg13g2_decap_8 sg13g2_decap_4}

# Room kept free at the east end of each gap, for the hold repair after routing, antenna
# diodes and the second ECO's port buffers: 30% of the gap, and at least one delay cell
set decap_reserve_share 0.30
set decap_reserve_least 4.32
set decap_least_gap 9.6

# Strip at the core's east edge where the second ECO puts the scanout bus's port buffers
set decap_keep_clear_width 20.0
set decap_keep_clear_height 100.0

# Fill each gap of every row with decaps from its west end, keeping the reserve free and
# leaving the blockages and the strip of the second ECO's port buffers empty. The decaps
# are fixed, so that later legalization places new cells around them.
proc place_decaps {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set masters {}
  foreach name $::decap_cells {
    set master [[ord::get_db] findMaster $name]
    lappend masters [list $master [$master getWidth]]
  }
  set least_gap [expr {round($::decap_least_gap * $dbu)}]
  set least_reserve [expr {round($::decap_reserve_least * $dbu)}]
  set core [$block getCoreArea]
  set clear_x [expr {[$core xMax] - round($::decap_keep_clear_width * $dbu)}]
  set clear_y [expr {[$core yMin] + round($::decap_keep_clear_height * $dbu)}]

  # Cells and blockages by row height
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set count 0
  set area 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set cuts [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    foreach blockage $blockages {
      lassign $blockage bx0 by0 bx1 by1
      if {$by0 < [$box yMax] && $by1 > $y} {
        lappend cuts [list $bx0 $bx1]
      }
    }
    if {$y < $clear_y} {
      lappend cuts [list $clear_x [$core xMax]]
    }
    set cuts [lsort -integer -index 0 $cuts]
    lappend cuts [list [$box xMax] [$box xMax]]
    set from [$box xMin]
    foreach cut $cuts {
      lassign $cut cut_west cut_east
      set gap [expr {min($cut_west, [$box xMax]) - $from}]
      if {$gap >= $least_gap} {
        set reserve [expr {max($least_reserve, round($::decap_reserve_share * $gap))}]
        set x [expr {$origin + (($from - $origin + $site - 1) / $site) * $site}]
        set end [expr {$from + $gap - $reserve}]
        foreach pair $masters {
          lassign $pair master width
          while {$x + $width <= $end} {
            set inst [odb::dbInst_create $block $master decap_$count]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x $width
            incr count
            incr area [expr {$width * [$master getHeight]}]
          }
        }
      }
      set from [expr {max($from, $cut_east)}]
    }
  }
  global_connect
  puts [format "decaps: %d cells, %.0f um2" $count [expr {double($area) / $dbu / $dbu}]]
}

# Take out plain fill alone, by cell, and keep every decap
proc remove_plain_fill {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::fill_cells} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "decaps: $removed plain fill cells removed, decaps kept"
}
