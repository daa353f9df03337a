# Clock gates

set clock_gate_master sg13g2_slgcp_1

proc clock_gate_insts {} {
  set block [ord::get_db_block]
  lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $::clock_gate_master ? $inst : [continue]}
  }
}

# Instances that a gate's clock output reaches, through buffers already in the tree
proc gate_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || \
          [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst getFirstOutput] getNet]
      } else {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

# Nesting depth of a gate: how many gates lie between it and its clock port
proc gate_depth {gate} {
  set depth 0
  set inst $gate
  while {1} {
    set net [[$inst findITerm [expr {[[$inst getMaster] getName] eq $::clock_gate_master ? "CLK" : "A"}]] getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {$master eq $::clock_gate_master} {
      incr depth
    } elseif {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      break
    }
    set inst $driver
  }
  return $depth
}

# Move each gate to the centre of the registers and inner gates that it clocks, innermost
# gates first, so that its tree is built from the middle of its own loads. Detailed
# placement legalizes the moves afterwards.
proc place_clock_gates {} {
  set gates [clock_gate_insts]
  set ordered [lsort -integer -decreasing -index 1 [lmap gate $gates { list $gate [gate_depth $gate] }]]
  set moved 0
  set total 0.0
  foreach item $ordered {
    set gate [lindex $item 0]
    set sinks [gate_sinks $gate]
    if {![llength $sinks]} {
      error "clock gate [$gate getName] drives no register"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
      set box [$sink getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]
    set x [expr {round($sum_x / [llength $sinks] - $width / 2.0)}]
    set y [expr {round($sum_y / [llength $sinks] - $height / 2.0)}]
    lassign [$gate getLocation] old_x old_y
    set total [expr {$total + abs($x - $old_x) + abs($y - $old_y)}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr moved
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "clock gates: %d moved to the centre of their loads, %.1f um each on average" \
          $moved [expr {$moved ? $total / $moved / $dbu : 0.0}]]
}

# Enable pins of the gates of one clock
proc clock_gate_enables {clock} {
  set pins {}
  foreach gate [clock_gate_insts] {
    set clock_pin [get_pins "[$gate getName]/CLK"]
    if {[lsearch -exact [lmap item [get_property $clock_pin clocks] { get_name $item }] $clock] < 0} continue
    lappend pins [get_pins "[$gate getName]/GATE"]
  }
  return $pins
}
