# Timing of a saved stage

source flow/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "route"}]
load_design $stage
set ::clock_tree_built [expr {$stage ni {floorplan place}}]
read_constraints
puts "timing: $stage, capture and descriptor budget $capture_budget_ns ns"

# Extract a routed stage, estimate the others
if {$stage in {route final}} {
  use_kit_via_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::extraction_options
  write_spef $build/$stage.spef
  read_corner_spef $build/$stage.spef slow -corner slow
  read_corner_spef $build/$stage.spef fast -corner fast
} else {
  estimate_parasitics -placement
}

report_worst_slack -max
report_worst_slack -min
report_tns

# Worst paths of the capture and descriptor ports
set capture_in [get_ports {cap_valid cap_data[*] cap_vsync cap_psr dsc_valid dsc_data[*]}]
set capture_out [get_ports {cap_ready dsc_ready}]
report_checks -from $capture_in -path_delay max -digits 3
report_checks -to $capture_out -path_delay max -digits 3
report_checks -from $capture_in -path_delay min -digits 3
report_checks -to $capture_out -path_delay min -digits 3
