# Scan chain tracer

lassign $argv netlist_file include_file stitch_file
if {$include_file eq ""} {
  puts stderr "usage: tclsh scripts/scan_chains.tcl NETLIST OUT.svh \[STITCH_REPORT\]"
  puts stderr "writes the chain lengths to OUT.svh and the flops of each chain, from scan_in, to OUT.txt"
  exit 2
}

set chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set chain_clock [dict create]
foreach chain $chains {
  dict set chain_clock $chain [expr {$chain < 14 ? "clk_core" : ($chain == 14 ? "clk_axi" : "clk_panel")}]
}
set failures 0

proc fail {message} {
  if {$::failures < 20} {
    puts "scan_chains: FAIL $message"
  }
  incr ::failures
}

proc net_name {text} {
  string trim [string trimleft [string trim $text] "\\"]
}

# Read the netlist
puts "scan_chains: reading $netlist_file"
set file [open $netlist_file r]
set text [read $file]
close $file
set start [clock milliseconds]

# Index every cell by its connections
set cell_of [dict create]
set pins_of [dict create]
set driver [dict create]
set output_pins {X Y Q Q_N GCLK}
foreach statement [split $text ";"] {
  if {![regexp {^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$} $statement -> cell name body]} {
    continue
  }
  if {[string first "." $body] < 0} {
    continue
  }
  set name [net_name $name]
  set pins [dict create]
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)} $body] {
    set net [net_name $net]
    dict set pins $pin $net
    if {$pin in $output_pins} {
      dict set driver $net [list $name $pin]
    }
  }
  dict set cell_of $name $cell
  dict set pins_of $name $pins
}
unset text
puts "scan_chains: [dict size $cell_of] cells indexed in [expr {[clock milliseconds] - $start}] ms"

proc pin {inst name} {
  set pins [dict get $::pins_of $inst]
  expr {[dict exists $pins $name] ? [dict get $pins $name] : ""}
}

proc is_scan_flop {cell} {
  string match sg13g2_sdf* $cell
}

# Follow a net back through buffers, inverters and clock gates to the port that drives
# it, and count the inversions on the way
proc source_port {net} {
  set inversions 0
  for {set depth 0} {$depth < 256} {incr depth} {
    if {![dict exists $::driver $net]} {
      return [list $net $inversions]
    }
    lassign [dict get $::driver $net] inst
    set cell [dict get $::cell_of $inst]
    if {[string match sg13g2_*gcp_* $cell]} {
      set net [pin $inst CLK]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
      set net [pin $inst A]
    } elseif {[regexp {^sg13g2_inv} $cell]} {
      set net [pin $inst A]
      incr inversions
    } else {
      return [list "" $inversions]
    }
  }
  return [list "" $inversions]
}

# Count the flops
set scan_flops {}
set plain_flops {}
dict for {inst cell} $cell_of {
  if {[is_scan_flop $cell]} {
    lappend scan_flops $inst
  } elseif {[regexp {^sg13g2_(df|dlh|dll)} $cell]} {
    lappend plain_flops $inst
  }
}
puts "scan_chains: [llength $scan_flops] scan flops, [llength $plain_flops] flops without scan"
foreach inst [lrange $plain_flops 0 4] {
  fail "$inst ([dict get $cell_of $inst]) is on no chain"
}

# Trace each chain from its output back to its input
set owner [dict create]
set members [dict create]
set lengths [dict create]
set inverted [dict create]
foreach chain $chains {
  set net "scan_out\[$chain\]"
  set target "scan_in\[$chain\]"
  set clock [dict get $chain_clock $chain]
  set flops 0
  set inversions 0
  set broken ""
  while {$net ne $target} {
    if {[string match "scan_in\\\[*" $net]} {
      set broken "it starts at $net"
      break
    }
    if {![dict exists $driver $net]} {
      set broken "net $net has no driver"
      break
    }
    lassign [dict get $driver $net] inst output
    set cell [dict get $cell_of $inst]
    if {[is_scan_flop $cell]} {
      if {[dict exists $owner $inst]} {
        set broken "$inst is already on chain [dict get $owner $inst]"
        break
      }
      dict set owner $inst $chain
      dict lappend members $chain $inst
      incr flops
      if {$output eq "Q_N"} {
        incr inversions
      }
      lassign [source_port [pin $inst CLK]] domain clock_inversions
      if {$domain ne $clock || $clock_inversions % 2} {
        fail "chain $chain: $inst is clocked from '$domain' with $clock_inversions inversions, not $clock"
      }
      lassign [source_port [pin $inst SCE]] enable enable_inversions
      if {$enable ne "scan_en" || $enable_inversions % 2} {
        fail "chain $chain: $inst has its scan enable from '$enable' with $enable_inversions inversions"
      }
      set net [pin $inst SCD]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
      set net [pin $inst A]
    } elseif {[regexp {^sg13g2_inv} $cell]} {
      incr inversions
      set net [pin $inst A]
    } else {
      set broken "it passes through $inst ($cell)"
      break
    }
  }
  if {$broken ne ""} {
    fail "chain $chain is broken after $flops flops from its output: $broken"
    continue
  }
  dict set lengths $chain $flops
  dict set inverted $chain [expr {$inversions % 2}]
  puts [format "scan_chains: chain %2d %-9s %4d flops%s" $chain $clock $flops \
          [expr {$inversions % 2 ? ", inverting" : ""}]]
}

set unchained [expr {[llength $scan_flops] - [dict size $owner]}]
if {$unchained} {
  fail "$unchained scan flops are on no chain"
}

# Compare with the lengths the flow stitched
if {$stitch_file ne ""} {
  set file [open $stitch_file r]
  set stitched 0
  foreach line [split [read $file] "\n"] {
    if {![regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+) flops} $line -> chain clock flops]} continue
    incr stitched
    if {![dict exists $lengths $chain]} continue
    if {[dict get $lengths $chain] != $flops} {
      fail "chain $chain holds [dict get $lengths $chain] flops, the flow stitched $flops"
    }
  }
  close $file
  if {$stitched != [llength $chains]} {
    fail "the stitch report $stitch_file lists $stitched chains"
  }
}

if {$failures} {
  puts "scan_chains: FAIL, $failures faults"
  exit 1
}

# Write the include for the testbench
set file [open $include_file w]
puts $file "// Chain lengths of $netlist_file, written by scripts/scan_chains.tcl"
set values {}
foreach chain $chains {
  lappend values [dict get $lengths $chain]
}
puts $file "localparam int CHAIN_LENGTH \[16\] = '{[join $values {, }]};"
set values {}
foreach chain $chains {
  lappend values "1'b[dict get $inverted $chain]"
}
puts $file "localparam bit CHAIN_INVERTS \[16\] = '{[join $values {, }]};"
close $file

# Write the flops of each chain in shift order
set order_file "[file rootname $include_file].txt"
set file [open $order_file w]
foreach chain $chains {
  set position 0
  foreach inst [lreverse [dict get $members $chain]] {
    puts $file "$chain [incr position] $inst"
  }
}
close $file
puts "scan_chains: PASS, [dict size $owner] flops on [llength $chains] chains, written to $include_file"
