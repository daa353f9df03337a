# Metal-only change on spare cells

source eco/eco_common.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(PATCH_PREFIX)

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# Cell that drives a net, or ""
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Place of a net's driver, or of its port
proc driver_point {net} {
  set driver [driver_of $net]
  if {$driver ne ""} {
    return [centre_of $driver]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  error "eco: nothing drives [$net getName]"
}

# Record the start: every cell with its master and place, fill and decaps too, and every
# connection
proc all_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
                                       [$inst getPlacementStatus]]
  }
  return $places
}
set start_places [all_places]
set start_connections {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set start_connections "[$inst getName]/[[$iterm getMTerm] getName]" [$net getName]
    }
  }
}

# Time the start on its wires
extract_wires $eco_out.start.spef
file delete $eco_out.start.spef
report_checks -path_delay max -group_path_count 1 -digits 3 > $eco_out.before.rpt
puts [format "eco: before, worst setup slack %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
global_route -start_incremental

# Read the spare list of the place stage
set spares {}
set file [open $::env(SPARE_LIST) r]
foreach line [split [read $file] "\n"] {
  if {[llength $line] < 4} continue
  lassign $line name master cluster role
  if {$role eq "tie"} continue
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $master} {
    error "eco: spare $name is [[$inst getMaster] getName], the list says $master"
  }
  dict set spares $name [list $master $role]
}
close $file
set used {}

# Take the nearest free spare of a master, for a role where given
proc take_spare {master point {role ""}} {
  lassign $point x y
  set best ""
  set best_distance 0
  dict for {name entry} $::spares {
    lassign $entry spare_master spare_role
    if {$spare_master ne $master || [dict exists $::used $name]} continue
    if {$role ne "" && $spare_role ne $role} continue
    lassign [centre_of [find_inst $name]] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $master [expr {$role ne "" ? "of $role" : ""}] is left"
  }
  dict set ::used $best 1
  return $best
}

# Reconnect one pin, lifting the holds that odb enforces
set touched_nets {}
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set ::touched_nets [$old getName] 1
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm connect $net
  dict set ::touched_nets [$net getName] 1
}

# Tapped nets, as chosen from the start's netlist
set taps {}
set file [open $::env(PATCH_TAPS) r]
foreach line [split [read $file] "\n"] {
  if {[llength $line] < 3} continue
  lassign $line tap net polarity
  set port tap_[string trim [regsub -all {\W+} $tap _] _]
  dict set taps $port [list $net $polarity]
}
close $file

# Spare flip-flops of the change, nearest to the output each drives
set file [open $::env(PATCH_TARGETS) r]
set targets [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^\s*(#|$)}]
close $file
set patch_nets {}
set anchors {}
foreach target $targets {
  switch [lindex $target 0] {
    flop {
      lassign $target kind name patch_port role output
      set buffer [driver_of [find_net $output]]
      if {$buffer eq ""} {
        error "eco: no cell drives $output"
      }
      set flop [take_spare sg13g2_sdfrbpq_1 [centre_of $buffer] $role]
      set flop_inst [find_inst $flop]
      set q_net [[$flop_inst findITerm Q] getNet]
      if {$q_net eq "NULL"} {
        error "eco: spare $flop has no output net"
      }
      dict set taps tap_$name [list [$q_net getName] new]
      dict set patch_nets $patch_port [list $flop_inst D]
      connect_pin $buffer A $q_net
      lappend anchors [centre_of $flop_inst]
      puts [format "eco: %s on %s at (%.1f, %.1f) um, driving %s through %s" $name $flop \
              {*}[lmap value [centre_of $flop_inst] {microns $value}] $output [$buffer getName]]
    }
    pin {
      lassign $target kind patch_port inst_name pin
      set inst [find_inst $inst_name]
      dict set patch_nets $patch_port [list $inst $pin]
      lappend anchors [centre_of $inst]
    }
    default {
      error "eco: unknown target [lindex $target 0]"
    }
  }
}

# Read the patch netlist: cells, and the nets that each pin joins
set file [open $::env(PATCH_NETLIST) r]
set text [read $file]
close $file
if {[regexp {\massign\M} $text]} {
  error "eco: the patch netlist joins nets by assign, which no spare can build"
}
set cells {}
foreach statement [split [string map [list ";" \x01] $text] \x01] {
  if {![regexp {(sg13g2_\w+)\s+(\S+)\s*\(} $statement all master name]} continue
  set connections {}
  foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $statement] {
    dict set connections $pin [string trim $net]
  }
  dict set cells $name [list $master $connections]
}
puts "eco: [dict size $cells] patch cells"

# Net of the database for each net of the patch
proc database_net {patch_net} {
  if {[dict exists $::taps $patch_net]} {
    return [find_net [lindex [dict get $::taps $patch_net] 0]]
  }
  set name "$::prefix[string trim [regsub -all {\W+} $patch_net _] _]"
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
  }
  return $net
}

# Place the cells on spares, the best-anchored first: each goes to the free spare of its
# master nearest to the mean of the points that it connects to
proc known_points {connections} {
  set points {}
  dict for {pin net} $connections {
    if {[dict exists $::taps $net]} {
      lappend points [driver_point [find_net [lindex [dict get $::taps $net] 0]]]
    } elseif {[dict exists $::patch_nets $net]} {
      lappend points [centre_of [lindex [dict get $::patch_nets $net] 0]]
    } elseif {[dict exists $::placed_nets $net]} {
      lappend points {*}[dict get $::placed_nets $net]
    }
  }
  return $points
}

set placed_nets {}
set assignment {}
while {[dict size $assignment] < [dict size $cells]} {
  set best ""
  set best_count -1
  dict for {name cell} $cells {
    if {[dict exists $assignment $name]} continue
    set count [llength [known_points [lindex $cell 1]]]
    if {$count > $best_count} {
      set best $name
      set best_count $count
    }
  }
  lassign [dict get $cells $best] master connections
  set points [known_points $connections]
  if {![llength $points]} {
    set points $anchors
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0] / double([llength $points])}]
    set y [expr {$y + [lindex $point 1] / double([llength $points])}]
  }
  set spare [take_spare $master [list $x $y]]
  dict set assignment $best $spare
  set centre [centre_of [find_inst $spare]]
  dict for {pin net} $connections {
    dict lappend placed_nets $net $centre
  }
}

# Connect the spares: inputs off their ties, outputs onto the patch's nets
set report [open $eco_out.spares.txt w]
puts $report "# spare master x_um y_um patch_cell function_pins"
dict for {name spare} $assignment {
  lassign [dict get $cells $name] master connections
  set inst [find_inst $spare]
  set pins {}
  dict for {pin patch_net} $connections {
    if {[dict exists $patch_nets $patch_net]} {
      set net [database_net $patch_net]
      lassign [dict get $patch_nets $patch_net] target target_pin
      connect_pin $target $target_pin $net
    } else {
      set net [database_net $patch_net]
    }
    connect_pin $inst $pin $net
    lappend pins "$pin=[$net getName]"
  }
  lassign [centre_of $inst] x y
  puts $report [format "%s %s %.2f %.2f %s %s" $spare $master [microns $x] [microns $y] $name [join $pins ,]]
}
foreach target $targets {
  if {[lindex $target 0] eq "flop"} {
    set name [lindex $target 1]
    set net [find_net [lindex [dict get $taps tap_$name] 0]]
    set inst [driver_of $net]
    lassign [centre_of $inst] x y
    set d_net [[$inst findITerm D] getNet]
    puts $report [format "%s sg13g2_sdfrbpq_1 %.2f %.2f %s D=%s,Q=%s" [$inst getName] \
                    [microns $x] [microns $y] $name [$d_net getName] [$net getName]]
  }
}
close $report
puts "eco: [dict size $used] spares used, list in $eco_out.spares.txt"

# Report the spare farthest from the cells that the patch serves
set farthest 0.0
set farthest_name ""
foreach name [dict keys $used] {
  lassign [centre_of [find_inst $name]] x y
  foreach anchor $anchors {
    set distance [microns [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_name $name
    }
  }
}
puts [format "eco: farthest spare in use %s, %.0f um from a cell that the patch serves" $farthest_name $farthest]

# No cell may have been added, moved, resized or removed, fill included
proc check_places {} {
  set now [all_places]
  if {$now ne $::start_places} {
    foreach name [dict keys $now] {
      if {![dict exists $::start_places $name] || [dict get $::start_places $name] ne [dict get $now $name]} {
        error "eco: cell $name was added, moved or resized"
      }
    }
    error "eco: [expr {[dict size $::start_places] - [dict size $now]}] cells were removed"
  }
  puts "eco: [dict size $now] cells, fill and decaps included, each with its master, place and status"
}
check_places

# Nets whose pins changed, and the clock nets that must stay out of them
set changed_connections 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set key "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "" : [$net getName]}]
    set old [expr {[dict exists $start_connections $key] ? [dict get $start_connections $key] : ""}]
    if {$name ne $old} {
      incr changed_connections
      foreach touched [list $name $old] {
        if {$touched ne ""} {
          dict set touched_nets $touched 1
        }
      }
    }
  }
}
set report [open $eco_out.nets.txt w]
puts $report "# nets routed again: name pins"
foreach name [lsort [dict keys $touched_nets]] {
  set net [find_net $name]
  if {[$net getSigType] eq "CLOCK"} {
    error "eco: clock net $name was touched"
  }
  puts $report "$name [llength [$net getITerms]]"
}
close $report
puts "eco: $changed_connections pin connections changed on [dict size $touched_nets] nets, list in $eco_out.nets.txt"

# Route the touched nets again, in metal and vias alone
foreach name [dict keys $touched_nets] {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set congestion_report $eco_out.congestion.rpt
file delete -force $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  error "eco: global routing left edges over their adjusted capacity, see $congestion_report"
}
set drc_report $eco_out.drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer Metal5
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  error "eco: the router left violations, see $drc_report"
}
puts "eco: routed with no violation"
set antennas [check_antennas]
if {$antennas > 0} {
  error "eco: $antennas antenna violations, and a metal-only change can add no diode"
}

check_places

# Keep the spares, used or not, out of later repairs
hold_spares
foreach name [dict keys $used] {
  [find_inst $name] setDoNotTouch 1
}
save_eco
report_checks -path_delay max -group_path_count 1 -digits 3 > $eco_out.after.rpt
puts [format "eco: after, worst setup slack %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
