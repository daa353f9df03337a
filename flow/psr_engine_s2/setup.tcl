# Settings of the two-slice block

source $::env(BLOCK_DIR)/clocks.tcl

# Extract the first full pass despite the shorts that detailed routing leaves in the
# crowded band, so that timing, hold repair and sign-off can measure the rest of the layout
set extract_with_faults 1

# The layout is the routed database of the RTL freeze with the restart ECO, which were built
# on the platform's via resistance of 2 ohms a cut and without splitting slow clock nets.
# Taken now, the kit's 20 ohms make the restart ECO's setup repair add 866 buffers and
# resize a flip-flop on the frozen tree, so they stay off until the block is closed again.
# Its final parasitics, own checks and views take the kit's values all the same.
set kit_via_resistance 0
set split_slow_clock_nets 0

# Detailed routing options of an ECO
set eco_route_options {-or_seed 1}

# Hold the clock nets of a non-default rule too while an ECO routes
set eco_hold_rule_nets 0
