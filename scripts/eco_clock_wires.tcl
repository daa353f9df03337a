# Clock wires of an ECO
#
# Usage: tclsh scripts/eco_clock_wires.tcl START.def ECO.def
#
# Every net that the start's DEF marks USE CLOCK must stand in the ECO's DEF with the same
# connections and the same wires, and the ECO may add no clock net.

source [file join [file dirname [info script]] check_common.tcl]

lassign $argv start_file eco_file
if {$eco_file eq "" || [llength $argv] != 2} {
  puts stderr "usage: tclsh scripts/eco_clock_wires.tcl START.def ECO.def"
  exit 2
}

# Text of each clock net, with its white space made even
proc read_clock_nets {def_file} {
  lassign [def_section $def_file NETS "clock wires"] expected statements

  set nets {}
  set count 0
  foreach statement $statements {
    if {![regexp {^\s*-\s+(\S+)\s(.*)$} $statement -> name rest]} {
      fail "clock wires, unread net in $def_file: [string range [string trim $statement] 0 80]"
      verdict "clock wires"
    }
    incr count
    if {![regexp {\+\s*USE\s+CLOCK\M} $rest]} continue
    dict set nets $name [regsub -all {\s+} [string trim $rest] " "]
  }
  if {$count != $expected} {
    fail "clock wires, $def_file declares $expected nets and holds $count"
    verdict "clock wires"
  }
  if {![dict size $nets]} {
    fail "clock wires, $def_file has no clock net"
    verdict "clock wires"
  }
  return $nets
}

set start [read_clock_nets $start_file]
set eco [read_clock_nets $eco_file]

# Sort the clock nets by what happened to them
foreach kind {unrouted rewired missing added} {
  set found($kind) {}
}
dict for {name text} $start {
  if {![string match "*+ ROUTED *" $text]} {
    lappend found(unrouted) $name
  }
  if {![dict exists $eco $name]} {
    lappend found(missing) $name
  } elseif {[dict get $eco $name] ne $text} {
    lappend found(rewired) $name
  }
}
dict for {name text} $eco {
  if {![dict exists $start $name]} {
    lappend found(added) $name
  }
}

puts "check: [dict size $start] clock nets in the start, [dict size $eco] in the ECO"
foreach {kind words} {unrouted "unrouted in the start" rewired "with other wires or connections" \
                        missing "missing from the ECO" added "added by the ECO"} {
  set names $found($kind)
  set shown [join [lrange $names 0 4] ", "]
  if {[llength $names] > 5} {
    append shown ", ..."
  }
  if {[llength $names]} {
    fail "[llength $names] clock nets $words ($shown)"
  } else {
    pass "no clock net $words"
  }
}
verdict "clock wires"
