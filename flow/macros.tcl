# Macro placement

# Find the macros by master, in name order
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]
}

# Masters of the macros and their sizes as drawn
set bank RM_IHPSG13_1P_2048x64_c2_bm_bist
set directory RM_IHPSG13_1P_512x64_c2_bm_bist
set link_table RM_IHPSG13_1P_1024x32_c2_bm_bist
set capture_buffer RM_IHPSG13_1P_512x32_c2_bm_bist
set scanout_buffer RM_IHPSG13_2P_512x32_c2_bm_bist
lassign [macro_size $directory] directory_width directory_height
lassign [macro_size $link_table] link_width link_height
lassign [macro_size $capture_buffer] capture_width capture_height
lassign [macro_size $scanout_buffer] scanout_width scanout_height

proc place_all {master slots} {
  set names [macros_of $master]
  if {[llength $names] != [llength $slots]} {
    error "[llength $names] instances of $master, [llength $slots] expected"
  }
  foreach name $names slot $slots {
    lassign $slot x y orientation
    set x [format %.2f $x]
    set y [format %.2f $y]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    puts "placed $name ($master) at $x $y $orientation"
  }
}

# Edge of a macro that holds its signal pins: west, east, south or north
proc pin_edge {inst} {
  set box [$inst getBBox]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    lappend xs [$pin xMin] [$pin xMax]
    lappend ys [$pin yMin] [$pin yMax]
  }
  set distances [dict create \
    west [expr {[tcl::mathfunc::min {*}$xs] - [$box xMin]}] east [expr {[$box xMax] - [tcl::mathfunc::max {*}$xs]}] \
    south [expr {[tcl::mathfunc::min {*}$ys] - [$box yMin]}] north [expr {[$box yMax] - [tcl::mathfunc::max {*}$ys]}]]
  lindex [lsort -stride 2 -index 1 -integer $distances] 0
}

# Keep cells a small distance from every macro, and the full depth from the edge that holds
# its pins, where the router reaches the pins
proc cut_rows_by_edge {side_halo pin_halo} {
  cut_rows -halo_width_x $side_halo -halo_width_y $side_halo
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                  [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] x0 y0 x1 y1
    switch [pin_edge $inst] {
      west { set region [list [expr {$x0 - $pin_halo}] $y0 $x0 $y1] }
      east { set region [list $x1 $y0 [expr {$x1 + $pin_halo}] $y1] }
      south { set region [list $x0 [expr {$y0 - $pin_halo}] $x1 $y0] }
      north { set region [list $x0 $y1 $x1 [expr {$y1 + $pin_halo}]] }
    }
    create_blockage -region $region
  }
}
