# Net activity from SAIF

# Give every pin of each net in a SAIF file the toggle density and duty of that net. The
# simulator's SAIF names nets, not pins, and read_saif matches pins alone.
proc read_net_activity {file_name} {
  set file [open $file_name r]
  set scale_ns 1.0
  set duration 0.0
  set nets 0
  set pins 0
  set missing 0
  set plain_inputs [dict create]
  foreach port [all_inputs -no_clocks] {
    dict set plain_inputs [get_full_name $port] 1
  }
  while {[gets $file line] >= 0} {
    if {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\)} $line -> number unit]} {
      set scale_ns [expr {$number * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
    } elseif {[regexp {^\(DURATION\s+(\d+)\)} $line -> duration]} {
      set duration [expr {$duration * $scale_ns}]
    } elseif {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)} $line -> name low high - toggles]} {
      set net [get_nets -quiet $name]
      if {![llength $net]} {
        incr missing
        continue
      }
      set net_pins [get_pins -quiet -of_objects $net]
      set inputs {}
      foreach port [get_ports -quiet -of_objects $net] {
        if {[dict exists $plain_inputs [get_full_name $port]]} {
          lappend inputs $port
        }
      }
      set known [expr {$low + $high}]
      set duty [expr {$known > 0 ? double($high) / $known : 0.5}]
      set density [expr {$toggles / $duration}]
      if {[llength $net_pins]} {
        set_power_activity -pins $net_pins -density $density -duty $duty
      }
      if {[llength $inputs]} {
        set_power_activity -input_ports $inputs -density $density -duty $duty
      }
      incr nets
      incr pins [expr {[llength $net_pins] + [llength $inputs]}]
    }
  }
  close $file
  if {$duration <= 0} {
    error "power: no DURATION in $file_name"
  }
  puts [format "power: %d nets and %d pins and ports annotated over %.1f us, %d names not in the layout" \
    $nets $pins [expr {$duration / 1000.0}] $missing]
  return $pins
}
