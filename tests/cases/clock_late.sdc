# Clock of the late-tree case

create_clock -name clk_core -period 10.526 [get_ports clk_core]
set_propagated_clock [all_clocks]
