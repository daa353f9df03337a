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

# The clock gate that a clock pin's net comes from, through tree buffers, or ""
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {$master eq $::clock_gate_master} {
      return $driver
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return ""
    }
    set net [[$driver getFirstInput] getNet]
  }
  return ""
}

# Clock nets: those that a clock buffer or a clock gate drives
proc clock_tree_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $::clock_gate_master || ([string match clkbuf_* [$inst getName]] && \
        [string match sg13g2_buf_* $master])} {
      set net [[$inst getFirstOutput] getNet]
      if {$net ne "NULL"} {
        lappend nets [list $net $inst]
      }
    }
  }
  return $nets
}

# Strengthen the drivers of clock nets whose worst sink slew, with the slow corner's 12%
# more capacitance, passes the limit: a tree buffer takes the next size, and a gate gets a
# strong buffer at its output, since the kit has one gate size only. On extracted wires,
# read at the slow corner as they are, a net that the largest buffer already drives gets a
# buffer halfway to its worst sink, which it then drives. Splitting waits for extraction,
# because the global routes' estimate reads such nets up to 0.15 ns slower and would put
# buffers into core-tree branches that need none, at about 0.27 ns of insertion and skew.
set clock_buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_split_count 0
proc repair_clock_slew {limit {extracted 0}} {
  set scale [expr {$extracted ? 1.0 : [dict get $::corner_cap_scale slow]}]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set resized 0
  set buffered 0
  set split 0
  foreach item [clock_tree_nets] {
    lassign $item net driver
    set worst 0.0
    set worst_pin ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
        set worst_pin $pin
        set worst_iterm $iterm
      }
    }
    # Slew grows about in step with the load
    if {$worst * $scale <= $limit} continue
    set master [[$driver getMaster] getName]
    if {$master eq $::clock_gate_master} {
      lassign [$driver getLocation] x y
      incr buffered
      insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 \
        -buffer_name [$driver getName]_drive -net_name [$net getName]_drive \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    } else {
      set next [lindex $::clock_buffer_sizes [expr {[lsearch -exact $::clock_buffer_sizes $master] + 1}]]
      if {$next ne ""} {
        replace_cell [get_cells [$driver getName]] $next
        incr resized
        continue
      }
      if {!$extracted} continue
      lassign [$driver getLocation] x y
      lassign [[$worst_iterm getInst] getLocation] load_x load_y
      incr ::clock_split_count
      incr split
      insert_buffer -load_pins $worst_pin -buffer_cell sg13g2_buf_8 \
        -buffer_name clkbuf_split_$::clock_split_count -net_name clknet_split_$::clock_split_count \
        -location [list [expr {($x + $load_x) / 2.0 / $dbu}] [expr {($y + $load_y) / 2.0 / $dbu}]]
      set buffer [[lindex [lmap item [[$worst_iterm getNet] getITerms] {
        if {![$item isOutputSignal]} continue
        set item
      }] 0] getInst]
      puts [format "clock slew: %s drives %s at %.3f ns, now through %s" \
              [$driver getName] [get_full_name $worst_pin] [expr {$worst * $scale}] [$buffer getName]]
    }
  }
  puts [format "clock slew: %d tree buffers sized up, %d gates buffered, %d nets split, limit %.3f ns with the slow corner's capacitance" \
          $resized $buffered $split $limit]
  expr {$resized + $buffered + $split}
}

# Delay each spare flip-flop that arrives early, by buffers in front of its clock pin. The
# tree builder gives the scattered spares short branches of their own, and the slew repair
# speeds them up further, so that they set the tree's skew. A buffer adds about 0.1 ns.
proc delay_early_spares {clock window} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set time [get_property $pin arrival_max_rise]
    if {$time ne ""} {
      lappend arrivals $time
    }
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set added 0
  foreach flop [$block getInsts] {
    if {![string match spare_*_flop_* [$flop getName]]} continue
    set name [$flop getName]
    set pin [get_pins "$name/CLK"]
    if {[lsearch -exact [lmap item [get_property $pin clocks] { get_name $item }] $clock] < 0} continue
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || $time >= $latest - $window} continue
    set count [expr {min(6, int(ceil(($latest - $window - $time) / 0.1)))}]
    lassign [$flop getLocation] x y
    for {set stage 1} {$stage <= $count} {incr stage} {
      insert_buffer -load_pins [get_pins "$name/CLK"] -buffer_cell sg13g2_buf_2 \
        -buffer_name clock_delay_${name}_$stage -net_name clock_delay_${name}_$stage \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr added
    }
    puts [format "clock: %s at %.3f ns, latest %.3f ns: %d delay buffers" $name $time $latest $count]
  }
  puts "clock: $added delay buffers in front of early spare flip-flops of $clock"
  return $added
}
