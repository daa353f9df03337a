# Routing

source flow/setup.tcl
load_design cts
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use

# Route signals and clocks on Metal2 to Metal5, so that Metal1 serves only the cells' pins
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Leave room on the lower layers for the cells' and macros' pins: half of Metal2, 35% of
# Metal3 and a tenth above. At 64% utilization the band needs the rest; detailed routing
# stays clean and takes under a minute. With 40% of Metal3 held back, single horizontal
# edges at the macro corners beside the directory and bank6 stayed one track over.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10

# Stop where global routing leaves a gcell edge over its adjusted capacity. The router
# writes its congestion report only when some edge is over, and keeps the name for the
# incremental routes.
set congestion_report $build/congestion.rpt
file delete -force $congestion_report
proc check_overflow {report} {
  if {[file exists $report] && [file size $report] > 0} {
    error "route: global routing left edges over their adjusted capacity, see $report"
  }
  puts "route: no gcell edge over its adjusted capacity"
}

# Route globally by capacity alone, since setup has margin after the tree, and protect long
# nets against antennas
global_route -critical_nets_percentage 0 -congestion_report_file $congestion_report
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
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/route_repair.spef
read_corner_spef $build/route_repair.spef slow -corner slow
read_corner_spef $build/route_repair.spef fast -corner fast
global_route -start_incremental
delay_early_spares clk_core 0.4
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
