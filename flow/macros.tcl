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
