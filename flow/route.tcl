# Routing

source flow/setup.tcl
load_design cts
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use

# Route signals and clocks on Metal2 to Metal5, so that Metal1 serves only the cells' pins
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Leave room on the lower layers, which the macro pins and the cells' pins crowd
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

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

# Route globally and protect long nets against antennas
global_route -congestion_report_file $congestion_report
check_overflow $congestion_report
repair_antennas sg13g2_antennanp -ratio_margin 30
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

# Fill the rows before detailed routing, with plain fill because decap cells break rule M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route in detail
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
check_antennas

save_design route
