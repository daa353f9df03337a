# Changed points of a netlist comparison

lassign $argv log expected out

# Read the comparison's diagnosis
set file [open $log r]
set text [read $file]
close $file
set found {}
if {![regexp {points that differ[^:]*: ([^\n]*)} $text all points]} {
  puts "changes: FAIL no list of differing points in $log"
  exit 1
}
foreach point [split $points ,] {
  lappend found "differs [string trim $point]"
}
if {[regexp {registers without partner[^:]*: ([^\n]*)} $text all registers]} {
  foreach register [split $registers ,] {
    set register [string trim $register]
    if {![regexp {^candidate (\S+)$} $register all name]} {
      puts "changes: FAIL a register of release 1.1 has no partner: $register"
      exit 1
    }
    lappend found "new $name"
  }
}
set found [lsort $found]
set file [open $out w]
puts $file [join $found "\n"]
close $file

# Compare with the change as planned
set file [open $expected r]
set planned [lsort [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^\s*(#|$)}]]
close $file
foreach line $found {
  puts "changes: $line"
}
if {$found ne $planned} {
  foreach line $found {
    if {$line ni $planned} {
      puts "changes: FAIL $line is not in the plan"
    }
  }
  foreach line $planned {
    if {$line ni $found} {
      puts "changes: FAIL $line was planned and not found"
    }
  }
  exit 1
}
puts "changes: PASS, [llength $found] points as planned"
