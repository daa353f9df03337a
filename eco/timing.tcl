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
