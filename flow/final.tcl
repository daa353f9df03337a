# Final views

source flow/setup.tcl
load_design $::env(FINAL_FROM)
set ::clock_tree_built 1
read_constraints

# Write the layout, its netlist and the constraints as read
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_sdc $build/final.sdc

# Report the routed design on extracted wires, read for each corner with its capacitance
# factor, since the parasitics of one extraction reach only one corner of the session. The
# wires take the kit's via resistance on every block, as sign-off's do, whatever the layout
# was built with, because the own checks and the hand-off views read this extraction.
use_kit_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::extraction_options
write_spef $build/final.spef
read_corner_spef $build/final.spef slow -corner slow
read_corner_spef $build/final.spef fast -corner fast
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
