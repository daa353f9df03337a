# PSR frame engine, functional constraints

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]

if {![info exists ::capture_budget_ns]} {
  set capture_budget_ns [expr {[info exists ::env(CAPTURE_BUDGET_NS)] ? $::env(CAPTURE_BUDGET_NS) : 5.8}]
}

# Clocks
create_clock -name clk_core -period 10.526 -waveform {0 5.263} [get_ports clk_core]
create_clock -name clk_axi -period 21.052 -waveform {0 10.526} [get_ports clk_axi]
create_clock -name clk_panel -period 30.03 -waveform {0 15.015} [get_ports clk_panel]

set_clock_uncertainty -setup 0.316 [get_clocks clk_core]
set_clock_uncertainty -setup 0.632 [get_clocks clk_axi]
set_clock_uncertainty -setup 0.901 [get_clocks clk_panel]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_axi clk_panel}]

# Skew between the synchronous clock pins
# The top level delivers clk_core and clk_axi within 0.15 ns of each other. Add that skew to
# the uncertainty between the two clocks, both ways, since timing here sees them aligned.
set pin_skew 0.15
set_clock_uncertainty -setup [expr {0.632 + $pin_skew}] -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -setup [expr {0.316 + $pin_skew}] -from [get_clocks clk_axi] -to [get_clocks clk_core]
set_clock_uncertainty -hold [expr {0.05 + $pin_skew}] -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -hold [expr {0.05 + $pin_skew}] -from [get_clocks clk_axi] -to [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test inputs
if {$mode eq "func"} {
  # Hold scan shift and the reset bypass off in functional sign-off. The flow leaves both
  # inputs free, so that the shift paths between scan flops get hold repair.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers, loads and design rules
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Keep every clock-tree edge within 0.20 ns at each corner. Typical slews are about two thirds
# of the slow ones, so this also holds the clock pins under 150 ps at the typical corner.
set_max_transition -clock_path 0.20 [all_clocks]

# Keep data edges within 1.263 ns, the library's last table point below its 2.507 ns
# ceiling and about an eighth of the core period, so that no delay is read off the edge of
# the characterized range.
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

# Capture stream and update rectangles, clk_core
set capture_in [get_ports {cap_valid cap_data[*] cap_vsync cap_psr dsc_valid dsc_data[*]}]
set capture_out [get_ports {cap_ready dsc_ready}]
set_input_delay {*}$core -max $capture_budget_ns $capture_in
set_input_delay {*}$core -min 0.0 $capture_in
set_output_delay {*}$core -max $capture_budget_ns $capture_out
set_output_delay {*}$core -min 0.0 $capture_out

# AXI4-Lite slave and interrupt, clk_axi
set axi_budget [expr {0.45 * 21.052}]
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*]
                       s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*]
                       s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                        s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set_input_delay {*}$axi -max $axi_budget $axi_in
set_input_delay {*}$axi -min 0.0 $axi_in
set_output_delay {*}$axi -max $axi_budget $axi_out
set_output_delay {*}$axi -min 0.0 $axi_out

# Scanout bus, clk_panel
set scanout_budget [expr {0.40 * 30.03}]
set_output_delay {*}$panel -max $scanout_budget [get_ports {so_data[*] so_de so_hsync so_vsync}]
set_output_delay {*}$panel -min 0.0 [get_ports {so_data[*] so_de so_hsync so_vsync}]

# Scan ports at functional clocks
# Chains 0 to 13 are stitched in clk_core, 14 in clk_axi and 15 in clk_panel. The tester's
# 10 ns of a 50 ns shift cycle is scaled to each functional period, 20 %, so that the flow
# repairs hold on the shift paths.
set core_test [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                          scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
                          scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                              scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                              scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core -max [expr {0.2 * 10.526}] $core_test
set_input_delay {*}$core -min 0.0 $core_test
set_output_delay {*}$core -max [expr {0.2 * 10.526}] $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$axi -max [expr {0.2 * 21.052}] [get_ports {scan_in[14]}]
set_input_delay {*}$axi -min 0.0 [get_ports {scan_in[14]}]
set_output_delay {*}$axi -max [expr {0.2 * 21.052}] [get_ports {scan_out[14]}]
set_output_delay {*}$axi -min 0.0 [get_ports {scan_out[14]}]
set_input_delay {*}$panel -max [expr {0.2 * 30.03}] [get_ports {scan_in[15]}]
set_input_delay {*}$panel -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$panel -max [expr {0.2 * 30.03}] [get_ports {scan_out[15]}]
set_output_delay {*}$panel -min 0.0 [get_ports {scan_out[15]}]

# Reset ports
set_input_delay {*}$core 0.0 [get_ports rst_core_n]
set_input_delay {*}$axi 0.0 [get_ports rst_axi_n]
set_input_delay {*}$panel 0.0 [get_ports rst_panel_n]

# Each reset port is asynchronous to its domain and is sampled by a two-stage synchronizer,
# or in test mode drives the domain's resets directly. Bound the wire to one period of the
# domain and leave hold to the synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 10.526
set_max_delay -ignore_clock_latency -from [get_ports rst_axi_n] 21.052
set_max_delay -ignore_clock_latency -from [get_ports rst_panel_n] 30.03
if {$mode ne "flow"} {
  # Drop hold on the reset ports in functional sign-off only. The flow keeps it, so that
  # the paths get the hold repair that scan shift, which times them, needs.
  set_false_path -hold -from [get_ports rst_core_n]
  set_false_path -hold -from [get_ports rst_axi_n]
  set_false_path -hold -from [get_ports rst_panel_n]
}

# Crossings to and from clk_panel
# The panel clock is asynchronous to both others. Every crossing passes a synchronizer, and
# the line number beside the request toggle is held stable until the toggle has crossed, so
# each crossing is bounded by the faster clock's period to keep the bits of a word together.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_panel] 10.526
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_panel]
set_max_delay -ignore_clock_latency -from [get_clocks clk_panel] -to [get_clocks clk_core] 10.526
set_false_path -hold -from [get_clocks clk_panel] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency -from [get_clocks clk_axi] -to [get_clocks clk_panel] 21.052
set_false_path -hold -from [get_clocks clk_axi] -to [get_clocks clk_panel]
set_max_delay -ignore_clock_latency -from [get_clocks clk_panel] -to [get_clocks clk_axi] 21.052
set_false_path -hold -from [get_clocks clk_panel] -to [get_clocks clk_axi]
