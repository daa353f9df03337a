# Scan insertion

# Scan twins of the flops that synthesis uses
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Chains 0 to 13 in clk_core, 14 in clk_axi, 15 in clk_panel
set scan_chains {clk_core {0 1 2 3 4 5 6 7 8 9 10 11 12 13} clk_axi {14} clk_panel {15}}

# clk_panel is asynchronous to the other two clocks
set async_clocks {clk_panel {clk_core clk_axi} clk_core {clk_panel} clk_axi {clk_panel}}
set reset_ports {rst_core_n rst_axi_n rst_panel_n}

# Net of a port or an output pin, made where there is none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Swap every flop for its scan twin, with the scan enable on scan_en
proc replace_scan_flops {} {
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master]} continue
    set twin [[ord::get_db] findMaster [dict get $::scan_twins $master]]
    set name [$inst getName]
    set copy [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$copy findITerm SCE] connect $enable
    odb::dbInst_destroy $inst
    $copy rename $name
    incr count
  }
  puts "scan: $count flops replaced by scan flops"
}

# Follow a net back through buffers, inverters and clock gates to a port
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*gcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  string match sg13g2_sdfrbp* [[$inst getMaster] getName]
}

# A first stage samples a reset port or a flop of an asynchronous clock
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $::reset_ports} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[is_scan_flop $driver]} {
      set other [source_port [[$driver findITerm CLK] getNet]]
      return [expr {$other in [dict get $::async_clocks $domain]}]
    }
    if {![regexp {^sg13g2_(buf|inv)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver getFirstInput] getNet]
  }
  return 0
}

# Stitch the chains by location: each chain takes a band of rows, runs east along its
# upper half and back west along its lower half, so that it starts and ends near the
# scan pins on the west edge.
proc stitch_scan_chains {{report ""}} {
  set block [ord::get_db_block]
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set domain [source_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $::scan_chains $domain]} {
      error "scan: [$inst getName] is clocked from '$domain', which has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $domain [list $inst $x $y]
  }

  set lines {}
  dict for {domain chains} $::scan_chains {
    set members [expr {[dict exists $flops $domain] ? [lsort -integer -index 2 [dict get $flops $domain]] : {}}]
    set total [llength $members]
    set count [llength $chains]
    foreach chain $chains {
      set index [lsearch $chains $chain]
      set band [lrange $members [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
      if {![llength $band]} {
        puts "scan: chain $chain in $domain has no flops and stays open"
        continue
      }
      set half [expr {[llength $band] / 2}]
      set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
      set upper [lsort -integer -index 1 [lrange $band $half end]]
      set order [concat $upper $lower]

      # Move the last flop that is no first stage to the end of the chain
      for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
        if {![first_stage [lindex $order $last 0] $domain]} break
      }
      if {$last < 0} {
        error "scan: chain $chain holds only first stages of synchronizers"
      }
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

      set previous [port_net "scan_in\[$chain\]"]
      foreach member $order {
        set inst [lindex $member 0]
        set iterm [$inst findITerm SCD]
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $previous
        set previous [output_net $inst Q]
      }

      # Take scan_out off its tie cell and onto the last flop
      set bterm [$block findBTerm "scan_out\[$chain\]"]
      set tie [$bterm getNet]
      $bterm disconnect
      if {$tie ne "NULL" && [llength [$tie getITerms]] <= 1 && ![llength [$tie getBTerms]]} {
        foreach iterm [$tie getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie
      }
      $bterm connect $previous
      lappend lines [format "chain %2d %-9s %6d flops, last %s" $chain $domain [llength $order] [[lindex $order end 0] getName]]
    }
  }
  foreach line $lines {
    puts "scan: $line"
  }
  if {$report ne ""} {
    set file [open $report w]
    puts $file [join $lines "\n"]
    close $file
  }
}
