# Broken netlist copies

lassign $argv kind netlist_file out_file order_file
if {$kind ni {chain gate driver} || $out_file eq "" || ($kind in {chain driver} && $order_file eq "")} {
  puts stderr "usage: tclsh tests/scan/break_netlist.tcl chain NETLIST OUT CHAIN_ORDER"
  puts stderr "       tclsh tests/scan/break_netlist.tcl gate NETLIST OUT"
  puts stderr "       tclsh tests/scan/break_netlist.tcl driver NETLIST OUT OUTPUT_PORT_BIT"
  exit 2
}

set file [open $netlist_file r]
set text [read $file]
close $file

# Find the text of one instance by its name, escaped or plain
proc instance_range {text name} {
  foreach spelling [list "\\$name " " $name "] {
    set start [string first $spelling $text]
    if {$start >= 0} {
      return [list $start [string first ";" $text $start]]
    }
  }
  error "break_netlist: no instance $name"
}

if {$kind eq "chain"} {
  # Swap the scan inputs of the middle flops of chains 3 and 9
  set file [open $order_file r]
  set members [dict create]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 3} {
      dict lappend members [lindex $line 0] [lindex $line 2]
    }
  }
  close $file
  set flops {}
  set nets {}
  foreach chain {3 9} {
    set chain_flops [dict get $members $chain]
    set flop [lindex $chain_flops [expr {[llength $chain_flops] / 2}]]
    lassign [instance_range $text $flop] start end
    regexp {\.SCD\((\\\S+ |[^()\s]+)\)} [string range $text $start $end] -> net
    lappend flops $flop
    lappend nets $net
  }
  foreach flop $flops net [lreverse $nets] {
    lassign [instance_range $text $flop] start end
    set body [string range $text $start $end]
    regsub {\.SCD\((\\\S+ |[^()\s]+)\)} $body ".SCD($net)" body
    set text [string replace $text $start $end $body]
    puts "break_netlist: $flop now shifts from [string trim $net]"
  }
} elseif {$kind eq "driver"} {
  # Swap the gate before the flop of an output bit, such as s_axi_rdata[3], for its dual
  set port $order_file
  set at [string first ".Q($port)" $text]
  if {$at < 0} {
    error "break_netlist: no flop drives $port"
  }
  set end [string first ";" $text $at]
  if {![regexp {\.D\((\\\S+ |[^()\s]+)\)} [string range $text $at $end] -> net]} {
    error "break_netlist: no D pin on the flop of $port"
  }
  set at -1
  foreach pin {Y X} {
    if {$at < 0} {
      set at [string first ".$pin\($net)" $text]
    }
  }
  set start [string last "sg13g2_" $text $at]
  if {$at < 0 || ![regexp {^sg13g2_([a-z0-9]+)_\d+\s+(\S+)} [string range $text $start $at] -> cell name]} {
    error "break_netlist: no gate drives [string trim $net]"
  }
  set duals {nand2 nor2 nor2 nand2 and2 or2 or2 and2 a21oi o21ai o21ai a21oi
             nand3 nor3 nor3 nand3 and3 or3 or3 and3 xor2 xnor2 xnor2 xor2}
  if {![dict exists $duals $cell]} {
    error "break_netlist: sg13g2_$cell has no dual here"
  }
  set dual [dict get $duals $cell]
  puts "break_netlist: $name before $port is now sg13g2_$dual"
  set text [string replace $text [expr {$start + 7}] [expr {$start + 6 + [string length $cell]}] $dual]
} else {
  # Turn the first two-input NAND into a NOR
  if {![regexp -indices {\msg13g2_nand2_1\s+(\\\S+|\S+)} $text match name]} {
    error "break_netlist: no sg13g2_nand2_1 in $netlist_file"
  }
  puts "break_netlist: [string trim [string range $text {*}$name]] is now sg13g2_nor2_1"
  set text [string replace $text [lindex $match 0] [expr {[lindex $match 0] + 13}] "sg13g2_nor2_1"]
}

file mkdir [file dirname $out_file]
set file [open $out_file w]
puts -nonewline $file $text
close $file
puts "break_netlist: wrote $out_file"
