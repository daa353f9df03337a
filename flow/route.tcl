# Routing

source flow/setup.tcl
load_design cts
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use

# Routing layers and the capacity left to the router
source $::env(BLOCK_DIR)/routing.tcl

# Stop where global routing leaves a gcell edge over its adjusted capacity. The router
# writes its congestion report only when some edge is over, and keeps the name for the
# incremental routes.
set congestion_report $build/congestion.rpt
file delete -force $congestion_report
proc check_overflow {report} {
  if {[file exists $report] && [file size $report] > 0} {
    if {"-allow_congestion" in $::global_route_options} {
      puts "route: global routing left edges over their adjusted capacity, see $report; the block's settings route on"
      return
    }
    error "route: global routing left edges over their adjusted capacity, see $report"
  }
  puts "route: no gcell edge over its adjusted capacity"
}

# Route globally by capacity alone, since setup has margin after the tree, and protect long
# nets against antennas
global_route -critical_nets_percentage 0 -congestion_report_file $congestion_report {*}$global_route_options
check_overflow $congestion_report
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement

# Strengthen the clock drivers that the global routes slow past the clock-path limit. The
# tree builder's estimate read a buffer's 230 um run to three leaf buffers, and a gate's
# output, well under the 0.17 ns it aims at, and the routed slow corner gave 0.24 ns.
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  if {![repair_clock_slew 0.17]} break
}
detailed_placement

# Repair timing on the global routes
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 0.1

# Put back the input buffers that timing repair took out, since every input must meet a
# buffer before its logic
buffer_ports -inputs
detailed_placement

# Route again what the repairs moved
global_route -start_incremental
global_route -end_incremental
check_overflow $congestion_report

# Put the decaps in before detailed routing, so that the router keeps its Metal1 clear of
# theirs, and leave part of each gap for the cells placed after routing
place_decaps

# Route in detail, then repair the antennas that the detailed routes break and route the
# repairs, for up to three rounds
proc route_in_detail {} {
  detailed_route -output_drc $::build/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_placement
    detailed_route -output_drc $::build/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
  }
}
route_in_detail

# Repair hold again on the extracted wires, which the global routes read up to 0.1 ns too
# kindly, and route the repairs. Each corner reads the extraction with its capacitance
# factor, as sign-off does, so the same 0.1 ns margin leaves about that much at sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::extraction_options
write_spef $build/route_repair.spef
read_corner_spef $build/route_repair.spef slow -corner slow
read_corner_spef $build/route_repair.spef fast -corner fast
global_route -start_incremental
delay_early_spares clk_core 0.4

# Split the clock nets that the largest buffer drives past 0.19 ns on the extracted wires,
# 10 ps inside the clock-path limit for what the last routes change
if {$split_slow_clock_nets} {
  repair_clock_slew 0.19 1
}
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
route_in_detail
check_antennas

# Fill what the decaps and repairs left with plain fill
filler_placement $fill_cells
global_connect
check_placement -verbose

save_design route
