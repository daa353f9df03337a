# Netlist without scan outputs
#
# Usage: tclsh scripts/remove_scan_out.tcl NETLIST OUT
#
# The equivalence check compares functional mode only, where the RTL ties scan_out low,
# so the port goes from the copy and its drivers are left open.

lassign $argv netlist_file out_file
if {$out_file eq ""} {
  puts stderr "usage: tclsh scripts/remove_scan_out.tcl NETLIST OUT"
  exit 2
}

set file [open $netlist_file r]
set text [read $file]
close $file

# Drop the port from the header and its declaration
set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
set ports [regsub -all {\mscan_out\s*,\s*} $header "" header]
if {!$ports} {
  set ports [regsub -all {\s*,\s*scan_out\M} $header "" header]
}
set text [string replace $text 0 $header_end $header]
set declarations [regsub -all {\n\s*output\s+\[15:0\]\s+scan_out;} $text "" text]

# Leave the drivers of its bits open
set drivers [regsub -all {\.(\w+)\(scan_out\[\d+\]\s*\)} $text {.\1()} text]

if {$ports != 1 || $declarations != 1 || $drivers != 16} {
  puts "remove_scan_out: FAIL, found $ports port, $declarations declaration and $drivers of 16 drivers of scan_out"
  exit 1
}
if {[string first "scan_out" $text] >= 0} {
  puts "remove_scan_out: FAIL, scan_out is still named in the netlist"
  exit 1
}

set file [open $out_file w]
puts -nonewline $file $text
close $file
puts "remove_scan_out: wrote $out_file without scan_out"
