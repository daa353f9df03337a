# Global route of a stage, for floorplan trials

source flow/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "cts"}]
load_design $stage
set ::clock_tree_built [expr {$stage ni {floorplan place}}]
read_constraints
apply_route_settings trial

# Route with the routing stage's settings, and let it finish where edges stay over
set report $build/${stage}_congestion.rpt
file delete -force $report
global_route -critical_nets_percentage 0 -congestion_report_file $report -allow_congestion
set overfull 0
if {[file exists $report]} {
  set file [open $report]
  set overfull [regexp -all -line {^violation} [read $file]]
  close $file
}
puts "trial: $stage, $overfull gcell edges over their adjusted capacity"

# Timing on the global routes, worst path of each clock group
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
foreach group {clk_core clk_axi clk_panel} {
  puts "trial: worst setup path to $group"
  report_checks -to [get_clocks $group] -path_delay max -format end -group_path_count 5
}
report_checks -path_delay max -digits 3 -fields {fanout cap slew} -group_path_count 3
