# ECO 1: capture and descriptor budget

source eco/eco_common.tcl
puts "eco1: capture and descriptor budget $capture_budget_ns ns"

set capture_in [get_ports {cap_valid cap_data[*] cap_vsync cap_psr dsc_valid dsc_data[*]}]
set capture_out [get_ports {cap_ready dsc_ready}]

# Report the paths that limit the budget on the start's wires
proc report_budget {file} {
  report_worst_slack -max > $file
  report_worst_slack -min >> $file
  report_tns >> $file
  report_checks -from $::capture_in -path_delay max -digits 3 >> $file
  report_checks -to $::capture_out -path_delay max -digits 3 >> $file
  report_checks -from $::capture_in -path_delay min -digits 3 >> $file
  report_checks -to $::capture_out -path_delay min -digits 3 >> $file
  puts [format "eco1: %s worst setup slack %.3f ns, capture input %.3f ns, ready output %.3f ns" \
          [file tail $file] [worst_slack -max] [port_slack -from $::capture_in] [port_slack -to $::capture_out]]
}

extract_wires $eco_out.start.spef
file delete $eco_out.start.spef
report_budget $eco_out.before.rpt

# Size and buffer the paths that miss. The budget moves only late checks, so hold stays.
if {[worst_slack -max] < 0} {
  remove_plain_fill
  global_route -start_incremental
  set before [cell_places]
  hold_clock_network
  repair_timing -setup -sequence {size buffer} -skip_last_gasp
  release_all
  route_changes $before {}
} else {
  puts "eco1: no path misses, so the ECO is the constraint change alone"
}

save_eco
report_budget $eco_out.after.rpt
