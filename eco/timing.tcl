# ECO timing

source flow/setup.tcl
read_db $::env(LAYOUT)
set ::clock_tree_built 1
read_constraints
read_corner_spef $::env(SPEF) slow -corner slow
read_corner_spef $::env(SPEF) fast -corner fast
puts "timing: [file tail $::env(LAYOUT)] with [file tail $::env(SDC_FILE)]"
if {[info exists capture_budget_ns]} {
  puts "timing: capture and descriptor budget $capture_budget_ns ns"
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "timing: %d pins over the slew limit, %d over the load limit, %d over the fanout limit" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# Worst paths of the capture, descriptor and scanout ports
set groups [dict create \
  "capture input" [list -from [get_ports {cap_valid cap_data[*] cap_vsync cap_psr dsc_valid dsc_data[*]}]] \
  "ready output" [list -to [get_ports {cap_ready dsc_ready}]] \
  "scanout output" [list -to [get_ports {so_data[*] so_de so_hsync so_vsync}]]]
foreach corner {slow fast} {
  puts [format "timing: %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" \
          $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
dict for {name points} $groups {
  report_checks {*}$points -path_delay max -digits 3
  report_checks {*}$points -path_delay min -digits 3
  set late [get_property [find_timing_paths {*}$points -path_delay max] slack]
  set early [get_property [find_timing_paths {*}$points -path_delay min] slack]
  puts [format "timing: %s, setup slack %.3f ns, hold slack %.3f ns" $name $late $early]
}

# Worst path into each clock, at each corner
proc path_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  expr {$worst eq "" ? "none" : [format %.3f $worst]}
}
foreach corner {slow fast} {
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    puts [format "timing: %s corner, into %s, setup slack %s ns, hold slack %s ns" $corner $name \
            [path_slack -to $clock -path_delay max -corner $corner] [path_slack -to $clock -path_delay min -corner $corner]]
  }
}

# Paths through the outputs of the spares that a metal-only change uses, where listed
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set file [open $::env(USED_SPARES) r]
  set outputs {}
  foreach line [split [string trim [read $file]] "\n"] {
    if {[string match #* $line]} continue
    set inst [lindex $line 0]
    set pin [expr {[string match sg13g2_sdf* [lindex $line 1]] ? "Q" : [expr {[string match *buf* [lindex $line 1]] ? "X" : "Y"}]}]
    lappend outputs $inst/$pin
  }
  close $file
  set worst_setup 1e9
  set worst_hold 1e9
  foreach corner {slow fast} {
    foreach output $outputs {
      set late [path_slack -through [get_pins $output] -path_delay max -corner $corner]
      set early [path_slack -through [get_pins $output] -path_delay min -corner $corner]
      if {$late eq "none" || $early eq "none"} {
        error "timing: no timed path through $output"
      }
      set worst_setup [expr {min($worst_setup, $late)}]
      set worst_hold [expr {min($worst_hold, $early)}]
      puts [format "timing: %s corner, through %s, setup slack %.3f ns, hold slack %.3f ns" $corner $output $late $early]
    }
  }
  report_checks -through [get_pins $outputs] -path_delay max -digits 3 -format full_clock_expanded
  report_checks -through [get_pins $outputs] -path_delay min -digits 3 -format full_clock_expanded
  puts [format "timing: through the %d spares in use, worst setup slack %.3f ns, worst hold slack %.3f ns" \
          [llength $outputs] $worst_setup $worst_hold]
}
