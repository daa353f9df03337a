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
