# Placement

source flow/setup.tcl
load_design floorplan
read_constraints
set_dont_use $dont_use
source flow/scan.tcl

# Give every tied pin its own tie cell before placement. Synthesis leaves the unused RESET_B
# pins of all flops on one tie cell, which repair would only buffer across the die; it
# shares the ties by place later.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# Fix the spare clusters on their grid before the chains are stitched, so that their
# flip-flops join the chains of their domains
place_spares $build/spares.txt

# Place once by wire length alone, to stitch the scan chains by location
global_placement -density 0.70 -skip_io
stitch_scan_chains $build/scan_chains.txt

# Place again with the chains, by timing and routes, leaving a tenth of each gcell's
# routing capacity free, since the band runs at 64% and its east end is crowded
global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.9 -density 0.70

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Legalize
detailed_placement
improve_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

save_design place
