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

# The restart ECO routes 589 nets through the crowded band. With the clock wires held, the
# router keeps only the layer's spacing from the tree's upper nets, whose rule asks for about
# twice that, and their coupling raises clk_core's insertion delay from 3.157 to 3.373 ns, so
# the ECO routes as before and moves some clock wires, until the band is routed anew
set eco_hold_clock_wires 0
set eco_route_options {}
