# Wire values of the slow and fast corners
#
# The kit's extraction rules (IHP_rcx_patterns.rules) are nominal only. Sign-off times the
# slow corner with the extracted capacitance times 1.12 and the fast corner with it times
# 0.88. The flow's reports, the own clock checks, the ECOs' timing and the hand-off models
# take the same factors, by a copy of the nominal SPEF whose capacitance unit is scaled.
set ::corner_cap_scale {slow 1.12 fast 0.88 typ 1.0}

# Read a nominal SPEF for one corner; with -corner NAME into that corner of the session,
# else as the session's only corner
proc read_corner_spef {spef corner args} {
  set scale [dict get $::corner_cap_scale $corner]
  set unit [exec grep -m 1 {^\*C_UNIT} $spef]
  if {$unit ne "*C_UNIT 1 PF"} {
    error "corner_rc: $spef has '$unit', not the nominal '*C_UNIT 1 PF'"
  }
  set copy [file join [file dirname $spef] [file rootname [file tail $spef]].$corner.spef]
  exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $copy
  if {[exec grep -m 1 {^\*C_UNIT} $copy] ne "*C_UNIT $scale PF"} {
    error "corner_rc: the copy $copy was not scaled to $scale"
  }
  puts "corner_rc: $corner corner reads [file tail $spef] with its capacitance times $scale"
  read_spef {*}$args $copy
  file delete $copy
}

# Give every via layer the resistance of the kit's technology LEF again. The platform's wire
# settings give Via1 to Via4 2 ohms a cut against the LEF's 20, and sign-off extracts with
# the LEF's values; with the platform's, a long clock net reads about 0.06 ns less slew.
proc use_kit_via_resistance {} {
  set channel [open $::env(TECH_LEF)]
  set layer ""
  set cut 0
  set values {}
  foreach line [split [read $channel] "\n"] {
    regsub {#.*$} $line "" line
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
      dict set values $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  close $channel
  if {![dict size $values]} {
    error "corner_rc: no via resistance found in $::env(TECH_LEF)"
  }
  dict for {name ohms} $values {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      error "corner_rc: the database has no layer $name of $::env(TECH_LEF)"
    }
    $layer setResistance $ohms
  }
}
