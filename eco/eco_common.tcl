# ECO set-up and routing round

source flow/setup.tcl

# Open the start database with the functional constraints
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use
set eco_out $::env(ECO_OUT)
define_process_corner -ext_model_index 0 X

# Take the routing stage's layers and capacities for the incremental routes
apply_route_settings eco

# Extract the routed wires and read them at both corners, each with its capacitance factor
proc extract_wires {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::extraction_options
  write_spef $spef
  read_corner_spef $spef slow -corner slow
  read_corner_spef $spef fast -corner fast
}

# Worst late slack of the paths through the given ports
proc port_slack {args} {
  set path [find_timing_paths {*}$args -path_delay max]
  if {![llength $path]} {
    error "no timed path for $args"
  }
  get_property $path slack
}

# Cell, place and orientation of every instance but fill
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Instances that are new, resized or moved since a snapshot of cell_places
proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      lappend changed $inst
    }
  }
  return $changed
}

# Leave the clock network to itself. Repairs must not size a register or a clock buffer, or
# buffer a clock net, since the tree and its wires are frozen.
proc hold_clock_network {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# Lift the holds before the database is written, all but those of the spare cells
proc release_all {} {
  foreach inst [[ord::get_db_block] getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [[ord::get_db_block] getNets] {
    $net setDoNotTouch 0
  }
  hold_spares
}

# Routed clock nets, whose wires an ECO holds while it routes, on a block that holds them
proc clock_nets {} {
  set nets {}
  if {!$::eco_hold_clock_wires} {
    return $nets
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Each shape of a net's wire: its layer, or its via's bottom layer, and its box
proc wire_shapes {net} {
  set shapes {}
  set walk [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $walk begin [$net getWire]
  while {[$walk next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list via $via [$shape getViaXY] [$via getBottomLayer] \
                        [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    } else {
      lappend shapes [list segment [$shape getTechLayer] {} [$shape getTechLayer] \
                        [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
  }
  return $shapes
}

# Keep new and resized cells off and from under the clock wires on Metal1 and Metal2. A cell
# placed over such a wire would short it, and one under it could find its pins walled in,
# since the wire stays where it is. So each of those shapes of a clock net, grown by a
# spacing's margin, is a placement blockage while the changes are legalized. A shape inside
# one of the net's own cells needs none, since no cell can be placed there.
proc block_low_wires {nets} {
  if {![llength $nets]} {
    return {}
  }
  set block [ord::get_db_block]
  set margin [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
  set blockages {}
  foreach net $nets {
    set cells {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach shape [wire_shapes $net] {
      lassign $shape kind object place layer box
      if {[$layer getName] ni {Metal1 Metal2}} continue
      lassign $box x1 y1 x2 y2
      set x1 [expr {$x1 - $margin}]
      set y1 [expr {$y1 - $margin}]
      set x2 [expr {$x2 + $margin}]
      set y2 [expr {$y2 + $margin}]
      set inside 0
      foreach cell $cells {
        lassign $cell cx1 cy1 cx2 cy2
        if {$x1 >= $cx1 && $y1 >= $cy1 && $x2 <= $cx2 && $y2 <= $cy2} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
      }
    }
  }
  puts "eco: [llength $blockages] placement blockages over the clock nets' Metal1 and Metal2"
  return $blockages
}

# Turn each clock net into a special net whose wires are fixed shapes, and keep its own wire
# aside. The router rips up and routes again wires near the cells that it places, clock nets
# among them, whatever their wire type or don't-touch says, but it never moves a special
# net's shapes. It holds other wires to the layer's own spacing from them, though, so on
# Metal2 and above each wire of a net with a non-default rule is widened on both sides by
# the rule's spacing less the layer's, which keeps the coupling along it as the start had. The cells on those nets are locked, so that the antenna repair's
# legalization moves none of them. Returns what release_wires needs.
proc hold_wires {nets} {
  set held {}
  set locked {}
  if {![llength $nets]} {
    return [list $held $locked]
  }
  foreach net $nets {
    set special [odb::dbSWire_create $net FIXED]
    foreach shape [wire_shapes $net] {
      lassign $shape kind object place layer box
      if {$kind eq "via"} {
        odb::dbSBox_create $special $object {*}$place NONE
      } else {
        odb::dbSBox_create $special $object {*}$box NONE
      }
    }
    set wire [$net getWire]
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $special]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  puts "eco: [llength $held] clock nets held as they are routed, [llength $locked] cells on them locked"
  return [list $held $locked]
}

# Give each held clock net its own wire back, and unlock its cells
proc release_wires {holds} {
  lassign $holds held locked
  foreach item $held {
    lassign $item net wire special
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Legalize the given cells with every other placed cell locked, so that the placement
# blockages move no cell of the start
proc legalize_only {moving} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $moving $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Legalize the changed cells among the others and route the nets that they or the moved
# pins touch. Every other cell is locked, so that only new and resized cells move.
proc route_changes {before pin_nets} {
  set block [ord::get_db_block]
  set changed [changed_cells $before]
  set moving {}
  foreach inst $changed {
    dict set moving $inst 1
  }
  set held_nets [clock_nets]
  set blockages [block_low_wires $held_nets]
  legalize_only $moving

  # Take the old wires off the touched nets
  set nets {}
  foreach inst [changed_cells $before] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets $net 1
      }
    }
  }
  foreach name $pin_nets {
    dict set nets [$block findNet $name] 1
  }
  foreach net [dict keys $nets] {
    if {[$net getSigType] eq "CLOCK"} {
      error "eco: clock net [$net getName] was touched"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $changed] cells changed, [dict size $nets] nets to route again"

  # Route the touched nets, globally and in detail
  set congestion_report $::eco_out.congestion.rpt
  file delete -force $congestion_report

  # Drop the start's global route markers. An incremental route that finds no edge over
  # writes the markers it finds in the database into its report, and the base's last
  # incremental route may leave some behind, under edges that its detailed routing cleared.
  set markers [$block findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    puts "eco: [$markers getMarkerCount] global route markers of the start dropped"
    odb::dbMarkerCategory_destroy $markers
  }
  global_route -end_incremental -congestion_report_file $congestion_report {*}$::global_route_options
  if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
    if {"-allow_congestion" ni $::global_route_options} {
      error "eco: global routing left edges over their adjusted capacity, see $congestion_report"
    }
    puts "eco: global routing left edges over their adjusted capacity, see $congestion_report; the block's settings route on"
  }

  # Route in detail, then repair and route the antennas that the new wires break, for up to
  # three rounds. With the clock wires held, two more rounds with diodes alone follow, since
  # the router leaves antennas alone while it is far from closing and bridges route the
  # nets' wires again, and each round legalizes its new cells alone, so that the blockages
  # move no cell of the start.
  set drc_report $::eco_out.drc.rpt
  set holds [hold_wires $held_nets]
  set route_options $::eco_route_options
  detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer Metal5 {*}$route_options
  set rounds [expr {$::eco_hold_clock_wires ? 5 : 3}]
  for {set round 1} {$round <= $rounds && [check_antennas]} {incr round} {
    set present {}
    foreach inst [$block getInsts] {
      dict set present $inst 1
    }
    if {$round <= 3} {
      repair_antennas sg13g2_antennanp -ratio_margin 30
    } else {
      repair_antennas sg13g2_antennanp -ratio_margin 30 -diode_only
    }
    set diodes {}
    foreach inst [$block getInsts] {
      if {![dict exists $present $inst]} {
        dict set diodes $inst 1
      }
    }
    if {$::eco_hold_clock_wires} {
      legalize_only $diodes
    } else {
      detailed_placement
    }
    detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer Metal5 {*}$route_options
  }

  # A block that routes with violations may leave no more of any kind than its start had.
  # Route again from the wires left where it does, for up to two more calls.
  if {$::extract_with_faults} {
    set start [router_violations $::build/route_drc.rpt]
    for {set call 1} {$call <= 2 && [more_violations $drc_report $start] ne ""} {incr call} {
      puts "eco: [more_violations $drc_report $start] left, routing again"
      detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer Metal5 {*}$route_options
    }
    set more [more_violations $drc_report $start]
    if {$more ne ""} {
      error "eco: the router left $more, see $drc_report"
    }
    puts "eco: routed with [dict get [router_violations $drc_report] total] violations\
      ([router_violations $drc_report]), the start had [dict get $start total] ($start)"
  } elseif {[dict get [router_violations $drc_report] total] > 0} {
    error "eco: the router left violations, see $drc_report"
  } else {
    puts "eco: routed with no violation"
  }

  release_wires $holds
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }

  # Fill the rows again with plain fill, around the decaps, and check the result
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
  set antennas [check_antennas]
  if {$antennas > 0} {
    error "eco: $antennas antenna violations"
  }
}

# Violations in a report of the router, in all and by kind; a missing report holds none
proc router_violations {report} {
  set counts [dict create total 0]
  if {![file exists $report]} {
    return $counts
  }
  set file [open $report]
  foreach {line kind} [regexp -all -inline -line {^violation type: (.*)$} [read $file]] {
    dict incr counts [string trim $kind]
    dict incr counts total
  }
  close $file
  return $counts
}

# What a router report holds beyond the counts of a start, in all or of one kind
proc more_violations {report start} {
  set more {}
  dict for {kind count} [router_violations $report] {
    set least [expr {[dict exists $start $kind] ? [dict get $start $kind] : 0}]
    if {$count > $least} {
      lappend more "$count $kind against $least"
    }
  }
  join $more ", "
}

# Write the database, its DEF, netlist and constraints, then the extracted wires, which
# come last because extraction drops the router's patches
proc save_eco {} {
  write_db $::eco_out.odb
  write_def $::eco_out.def
  write_verilog $::eco_out.v
  write_sdc $::eco_out.sdc
  extract_wires $::eco_out.spef
}
