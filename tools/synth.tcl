# Synthesis of the PSR frame engine

set out $::env(BUILD_DIR)
source tools/synth_setup.tcl

synthesize -stages $out/synth_stages

report_results
report_cell_usage
report_estimate
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
