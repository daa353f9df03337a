# Cells changed by an ECO
#
# Usage: tclsh scripts/eco_changes.tcl START.def ECO.def LIMIT
#
# Compares the placed components of two DEF files. Fill (SOURCE DIST) is left out, since
# every ECO places it anew.

source [file join [file dirname [info script]] check_common.tcl]

lassign $argv start_file eco_file limit
if {$limit eq "" || ![string is integer -strict $limit]} {
  puts stderr "usage: tclsh scripts/eco_changes.tcl START.def ECO.def LIMIT"
  exit 2
}

# Cell and place of each component but fill
proc read_components {def_file} {
  lassign [def_section $def_file COMPONENTS "eco changes"] expected statements

  set components {}
  set fill 0
  foreach statement $statements {
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)(.*)$} $statement -> name master rest]} {
      fail "eco changes, unread component in $def_file: [string range [string trim $statement] 0 80]"
      verdict "eco changes"
    }
    if {[regexp {\+\s*SOURCE\s+DIST} $rest]} {
      incr fill
      continue
    }
    set place unplaced
    regexp {\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $rest -> x y orientation
    if {[info exists x]} {
      set place "$x $y $orientation"
      unset x y orientation
    }
    dict set components $name [list $master $place]
  }
  if {[dict size $components] + $fill != $expected} {
    fail "eco changes, $def_file declares $expected components and holds [expr {[dict size $components] + $fill}]"
    verdict "eco changes"
  }
  return $components
}

set start [read_components $start_file]
set eco [read_components $eco_file]

# Sort each instance of the ECO by what happened to it
foreach kind {added resized moved removed} {
  set found($kind) {}
}
dict for {name cell} $eco {
  if {![dict exists $start $name]} {
    lappend found(added) $name
  } elseif {[lindex [dict get $start $name] 0] ne [lindex $cell 0]} {
    lappend found(resized) $name
  } elseif {[lindex [dict get $start $name] 1] ne [lindex $cell 1]} {
    lappend found(moved) $name
  }
}
dict for {name cell} $start {
  if {![dict exists $eco $name]} {
    lappend found(removed) $name
  }
}

foreach kind {added resized moved removed} {
  set names $found($kind)
  set shown [join [lrange $names 0 4] ", "]
  if {[llength $names] > 5} {
    append shown ", ..."
  }
  puts "check: [llength $names] $kind[expr {[llength $names] ? " ($shown)" : ""}]"
}

# Removed cells do not count against the limit. The frozen placement check reports them.
set changed [expr {[llength $found(added)] + [llength $found(resized)] + [llength $found(moved)]}]
if {$changed > $limit} {
  fail "eco changes, $changed cells added, resized or moved of [dict size $start], over the limit of $limit"
} else {
  pass "eco changes, $changed cells added, resized or moved of [dict size $start], within $limit"
}
verdict "eco changes"
