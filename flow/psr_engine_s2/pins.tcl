# Pins of the two-slice block

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Put ports in order along an edge, on the given layers in turn
proc place_in_order {names edge first pitch layers} {
  set along $first
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list $::die_width $along] }
      north { set location [list $along $::die_height] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set along [expr {$along + $pitch}]
    incr index
  }
  puts [format "pins: %d on the %s edge from %.2f to %.2f um" [llength $names] $edge $first [expr {$along - $pitch}]]
}

# Capture, descriptors and scan on the west edge, on every fourth Metal3 track, centred on
# the band, where the west channel's pin registers meet it
set west_ports [port_names {cap_valid cap_ready cap_vsync cap_psr cap_data* dsc_valid dsc_ready dsc_data*
                            scan_en test_mode scan_in* scan_out*}]
set west_pitch 1.68
set west_first [expr {ceil(($band_north + $band_south - ([llength $west_ports] - 1) * $west_pitch) / 2 / $west_pitch) * $west_pitch}]
place_in_order $west_ports west $west_first $west_pitch Metal3

# AXI4-Lite on the north edge over the north row's second channel, which holds the AXI4-Lite
# registers, alternately on Metal2 and Metal4
set axi_ports [port_names {clk_axi rst_axi_n irq s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}]
set axi_pitch 0.96
set axi_channel_middle [expr {($axi_west + $axi_east) / 2}]
set axi_first [expr {round(($axi_channel_middle - ([llength $axi_ports] - 1) * $axi_pitch / 2) / 0.48) * 0.48}]
place_in_order $axi_ports north $axi_first $axi_pitch {Metal2 Metal4}

# Scanout bus on the east edge at the mouth of the timing-generator channel, south to north
# from so_data[0], 2.52 um apart, with the panel clock and reset beside it
set bus_ports {}
for {set bit 0} {$bit < 18} {incr bit} {
  lappend bus_ports "so_data\[$bit\]"
}
lappend bus_ports so_de so_hsync so_vsync
set bus_pitch 2.52
set timing_middle [expr {($bus_south + $bus_north) / 2}]
set bus_first [expr {round(($timing_middle - ([llength $bus_ports] - 1) * $bus_pitch / 2) / 0.42) * 0.42}]
place_in_order $bus_ports east $bus_first $bus_pitch Metal3
place_in_order {clk_panel rst_panel_n} east [expr {$bus_first - 3 * $bus_pitch}] [expr {-$bus_pitch}] Metal3

# Core clock and reset on the south edge in the gap between two banks, under the middle of
# the band
set clock_x [expr {round(($clock_west + $clock_east) / 2 / 0.48) * 0.48}]
place_pin -pin_name clk_core -layer Metal4 -location [list $clock_x 0] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer Metal2 -location [list $clock_x 0] -force_to_die_boundary
puts [format "pins: clk_core and rst_core_n on the south edge at %.2f um" $clock_x]
