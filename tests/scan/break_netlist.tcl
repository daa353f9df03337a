# Broken netlist copies

lassign $argv kind netlist_file out_file order_file
if {$kind ni {chain gate} || $out_file eq "" || ($kind eq "chain" && $order_file eq "")} {
  puts stderr "usage: tclsh tests/scan/break_netlist.tcl chain NETLIST OUT CHAIN_ORDER"
  puts stderr "       tclsh tests/scan/break_netlist.tcl gate NETLIST OUT"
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
