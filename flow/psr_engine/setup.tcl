# Settings of the four-slice block

source $::env(BLOCK_DIR)/clocks.tcl

# Extract only a layout without opens or shorts
set extract_with_faults 0

# Build with the kit's via resistance, and split the clock nets that are still too slow on
# the extracted wires
set kit_via_resistance 1
set split_slow_clock_nets 1

# An ECO holds the clock nets' wires while it routes
set eco_hold_clock_wires 1
set eco_route_options {}
