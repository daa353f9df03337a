# Netlist without spare flip-flops
#
# Usage: tclsh scripts/remove_spare_flops.tcl NETLIST OUT
#
# The netlist comparison pairs registers one to one, and the layout's spare flip-flops have
# no partner in the synthesized netlist. Each drives only the scan input of the next
# flip-flop, which functional mode does not read, so the copy ties its output low instead.

lassign $argv netlist_file out_file
if {$out_file eq ""} {
  puts stderr "usage: tclsh scripts/remove_spare_flops.tcl NETLIST OUT"
  exit 2
}

set file [open $netlist_file r]
set text [read $file]
close $file

# Replace each spare flip-flop, one statement of several lines, by a constant on its
# output net
set replaced 0
set lines {}
set statement ""
foreach line [split $text "\n"] {
  if {$statement eq "" && [regexp {^\s*sg13g2_\w+\s+spare_c\d+_flop_\w+\s*\(} $line]} {
    set statement $line
  } elseif {$statement ne ""} {
    append statement "\n" $line
  } else {
    lappend lines $line
    continue
  }
  if {[string first ");" $line] < 0} continue
  if {![regexp {\.Q\(\s*([^\s)]+)\s*\)} $statement -> q_net]} {
    puts "remove_spare_flops: FAIL, no Q net in: [lindex [split $statement "\n"] 0]"
    exit 1
  }
  lappend lines " assign $q_net = 1'b0;"
  set statement ""
  incr replaced
}
set result [join $lines "\n"]

set left [regexp -all {\mspare_c\d+_flop_\w+\s*\(} $result]
if {$replaced == 0 || $left} {
  puts "remove_spare_flops: FAIL, $replaced spare flip-flops replaced and $left left"
  exit 1
}

set file [open $out_file w]
puts -nonewline $file $result
close $file
puts "remove_spare_flops: wrote $out_file with $replaced spare flip-flops tied off"
