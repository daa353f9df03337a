# Placement

source flow/setup.tcl
load_design floorplan
read_constraints
set_dont_use $dont_use
source flow/scan.tcl

# Keep cells out of the pockets south of the directory: the gap between bank5 and the
# scanout buffers, the strip between the directory and scanout buffer 1, and the 36 um
# opening between bank5 and the directory. The pockets reach the band only through that
# opening, so logic placed in them routes through it and round the east edge of the die.
create_blockage -region {2413 20 2554 650}
create_blockage -region {2554 610 3240 650}
create_blockage -region {2380 646 2470 700}

# Give every tied pin its own tie cell before placement. Synthesis leaves the unused RESET_B
# pins of all flops on one tie cell, which repair would only buffer across the die; it
# shares the ties by place later.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# Place once by wire length alone, to stitch the scan chains by location
global_placement -density 0.70 -skip_io
stitch_scan_chains $build/scan_chains.txt

# Place again with the chains, by timing and routes
global_placement -timing_driven -routability_driven -density 0.70
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -exclude right:* -min_distance 2 -min_distance_in_tracks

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
