# Clock slew over its limit

create_clock -name clk_core -period 10.526 [get_ports clk_core]
set_propagated_clock [all_clocks]

# Limit the tree to 0.06 ns at the slow corner. The delay cells' own edges (0.052 ns) meet it,
# and the last one's edge into both flop clock pins (0.073 ns) does not.
set_max_transition -clock_path 0.06 [all_clocks]
