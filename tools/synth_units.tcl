# Cell area by unit, from a synthesis that keeps the units

set out $::env(BUILD_DIR)/units
file mkdir $out
set keep_units 1
source tools/synth_setup.tcl
synthesize

report_cell_usage
write_netlist $out/units.v
