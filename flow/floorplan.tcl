# Floorplan

source flow/setup.tcl
load_design synth
read_constraints
set_dont_use $dont_use

# Outline, with the core inset by about 20 um on the row and site grid
initialize_floorplan -die_area {0 0 3260 2145} -core_area {19.68 18.9 3240 2124.36} -site CoreSite

# Routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
set_routing_layers -signal Metal2-Metal5

# Find the macros by master, in name order
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc place_all {master slots} {
  set names [macros_of $master]
  if {[llength $names] != [llength $slots]} {
    error "[llength $names] instances of $master, [llength $slots] expected"
  }
  foreach name $names slot $slots {
    lassign $slot x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    puts "placed $name ($master) at $x $y $orientation"
  }
}

# Segment banks: north row facing south, south row facing north, bank6 facing west
place_all RM_IHPSG13_1P_2048x64_c2_bm_bist {
  {20.0 1497.66 R0} {824.48 1497.66 R0} {1628.96 1497.66 R0}
  {20.0 20.0 MX} {824.48 20.0 MX} {1628.96 20.0 MX}
  {2613.3 1339.88 R270}
}

# Line directory below the link table, across the allocator channel
place_all RM_IHPSG13_1P_512x64_c2_bm_bist {{2450.0 650.0 MX}}
place_all RM_IHPSG13_1P_1024x32_c2_bm_bist {{2823.36 964.0 R0}}

# Capture line buffers across the capture channel
place_all RM_IHPSG13_1P_512x32_c2_bm_bist {{20.0 797.0 MX} {20.0 1156.66 R0}}

# Scanout line buffers across the timing-generator channel
place_all RM_IHPSG13_2P_512x32_c2_bm_bist {{2554.51 20.0 MX} {2554.51 390.23 R0}}

# Fix the macros
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep cells 10 um clear of every macro, which also closes the 20 um gaps between banks
cut_rows -halo_width_x 10 -halo_width_y 10

# Pins: capture, descriptors and scan on the west edge, between and beside the capture buffers
set_io_pin_constraint -region left:1000-1145 -pin_names [get_ports {cap_*}]
set_io_pin_constraint -region left:1360-1485 -pin_names [get_ports {dsc_*}]
set_io_pin_constraint -region left:660-785 -pin_names [get_ports {scan_* test_mode}]

# Pins: AXI4-Lite above bank6's channel, core clock and reset between bank1 and bank2
set_io_pin_constraint -region top:2440-2605 -pin_names [get_ports {s_axi_* irq clk_axi rst_axi_n}]
set_io_pin_constraint -region top:1611-1627 -pin_names [get_ports {clk_core rst_core_n}]

# Pins: scanout between bank5 and scanout buffer 0; the east edge stays free for ECO 2
set_io_pin_constraint -region bottom:2422-2546 -pin_names [get_ports {so_* clk_panel rst_panel_n}]
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -exclude right:* -min_distance 2 -min_distance_in_tracks

# Swap in the scan flops before the grid is built
source flow/scan.tcl
replace_scan_flops

source flow/pdn.tcl

save_design floorplan
