# PSR frame engine, scan shift constraints

# Clocks
create_clock -name clk_core -period 50.0 -waveform {0 25.0} [get_ports clk_core]
create_clock -name clk_axi -period 50.0 -waveform {0 25.0} [get_ports clk_axi]
create_clock -name clk_panel -period 50.0 -waveform {0 25.0} [get_ports clk_panel]

set_clock_uncertainty -setup 1.5 [get_clocks {clk_core clk_axi clk_panel}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_axi clk_panel}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test inputs
# Hold the design in shift: every scan flop takes its scan input, the slice clock gates are
# open and each reset port drives its domain's resets directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers, loads and design rules
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Keep every clock-tree edge within 0.20 ns at each corner, as in functional mode. The tree
# is the same in shift, and its clock pins must stay under 150 ps at the typical corner.
set_max_transition -clock_path 0.20 [all_clocks]

# Keep data edges within the functional 1.263 ns. Slow edges cost delay accuracy and power
# whatever the clock period, so the slower shift clock is no reason to relax it.
set_max_transition 1.263 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set axi [at_mean_arrival clk_axi]
set panel [at_mean_arrival clk_panel]

# Tester timing, clk_core ports and chains 0 to 13
set core_in [get_ports {rst_core_n scan_en test_mode cap_valid cap_data[*] cap_vsync cap_psr
                        dsc_valid dsc_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                        scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                        scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_out [get_ports {cap_ready dsc_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                         scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                         scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core -max 10.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 10.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out

# Tester timing, clk_axi ports and chain 14
set axi_in [get_ports {rst_axi_n s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid
                       s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*]
                       s_axi_arprot[*] s_axi_rready scan_in[14]}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                        s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq scan_out[14]}]
set_input_delay {*}$axi -max 10.0 $axi_in
set_input_delay {*}$axi -min 0.0 $axi_in
set_output_delay {*}$axi -max 10.0 $axi_out
set_output_delay {*}$axi -min 0.0 $axi_out

# Tester timing, clk_panel ports and chain 15
set panel_in [get_ports {rst_panel_n scan_in[15]}]
set panel_out [get_ports {so_data[*] so_de so_hsync so_vsync scan_out[15]}]
set_input_delay {*}$panel -max 10.0 $panel_in
set_input_delay {*}$panel -min 0.0 $panel_in
set_output_delay {*}$panel -max 10.0 $panel_out
set_output_delay {*}$panel -min 0.0 $panel_out

# Crossings to and from clk_panel
# Scan flops take their scan inputs in shift, so the paths into a synchronizer's first stage
# carry nothing. Keep the functional bounds on them, since the tester's clocks are not
# balanced across these domains.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_panel] 10.526
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_panel]
set_max_delay -ignore_clock_latency -from [get_clocks clk_panel] -to [get_clocks clk_core] 10.526
set_false_path -hold -from [get_clocks clk_panel] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency -from [get_clocks clk_axi] -to [get_clocks clk_panel] 21.052
set_false_path -hold -from [get_clocks clk_axi] -to [get_clocks clk_panel]
set_max_delay -ignore_clock_latency -from [get_clocks clk_panel] -to [get_clocks clk_axi] 21.052
set_false_path -hold -from [get_clocks clk_panel] -to [get_clocks clk_axi]
