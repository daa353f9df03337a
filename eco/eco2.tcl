# ECO 2: scanout bus on the east edge

source eco/eco_common.tcl

# Pin order from south to north, layer, pitch and the port buffer
set bus_ports {}
for {set bit 0} {$bit < 18} {incr bit} {
  lappend bus_ports "so_data\[$bit\]"
}
lappend bus_ports so_de so_hsync so_vsync
set pin_layer Metal3
set pin_pitch 2.52
set port_buffer sg13g2_buf_4
set port_buffer_inset 4.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Register that drives a net through buffers and inverters
proc source_register {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "eco2: no cell drives [$net getName]"
    }
    if {![regexp {^sg13g2_(buf|inv)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver getFirstInput] getNet]
  }
}

# Centre the bus on the timing generator's registers that drive it, on the layer's tracks
# and inside the core's height
set heights {}
foreach port $bus_ports {
  set register [source_register [$block findNet $port]]
  lappend heights [lindex [$register getLocation] 1]
}
set heights [lsort -integer $heights]
set centre [lindex $heights [expr {[llength $heights] / 2}]]
set track_pitch [expr {round($pin_pitch * $dbu)}]
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridY]
set span [expr {([llength $bus_ports] - 1) * $track_pitch}]
set lowest [expr {max([$core yMin], min([$core yMax] - $span, $centre - $span / 2))}]
foreach track $tracks {
  if {$track >= $lowest} {
    set first $track
    break
  }
}
puts [format "eco2: bus centred on y %.2f um, first pin at y %.2f um, pitch %.2f um on %s" \
        [expr {double($centre) / $dbu}] [expr {double($first) / $dbu}] $pin_pitch $pin_layer]

# Time the start on its wires
extract_wires $eco_out.start.spef
file delete $eco_out.start.spef
set bus [get_ports $bus_ports]
report_checks -to $bus -path_delay max -digits 3 > $eco_out.before.rpt
puts [format "eco2: before, worst setup slack %.3f ns, scanout bus %.3f ns" [worst_slack -max] [port_slack -to $bus]]

remove_plain_fill
global_route -start_incremental
set before [cell_places]

# Move the pins and give each a buffer beside it
set edge [expr {double([$die xMax]) / $dbu}]
set buffer_x [expr {double([$core xMax]) / $dbu - $port_buffer_inset}]
foreach port $bus_ports {
  set y [expr {double($first) / $dbu}]
  place_pin -pin_name $port -layer $pin_layer -location [list $edge $y] -force_to_die_boundary
  set name [string trim [regsub -all {\W+} $port _] _]
  insert_buffer -net $port -buffer_cell $port_buffer -location [list $buffer_x $y] \
    -buffer_name eco2_${name}_buffer -net_name eco2_${name}_net
  lassign [[$block findBTerm $port] getFirstPinLocation] found pin_x pin_y
  puts [format "eco2: %s at x %.2f y %.2f um" $port [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
  incr first $track_pitch
}

# Repair slew and load on the bus alone. Every other net and every cell of the start is
# held, so the repair can only add buffers on the bus.
estimate_parasitics -placement
set bus_nets {}
foreach inst [changed_cells $before] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set bus_nets [$iterm getNet] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $bus_nets $net]} {
    $net setDoNotTouch 1
  }
}
repair_design
release_all

route_changes $before $bus_ports
save_eco
report_checks -to $bus -path_delay max -digits 3 > $eco_out.after.rpt
puts [format "eco2: after, worst setup slack %.3f ns, scanout bus %.3f ns" [worst_slack -max] [port_slack -to $bus]]
