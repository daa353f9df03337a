# Floorplan of the two-slice block

source flow/macros.tcl

# Banks stand turned, so their width is the macro's height
lassign [macro_size $bank] bank_height bank_width

# Core grid: sites of 0.48 um, rows of 3.78 um, about 20 um inside the die
set site_width 0.48
set row_height 3.78
set core_west 19.68
set core_south 18.9
set west 20.0
set south 20.0

# TopMetal1 VDD straps every 151.2 um. A turned bank takes its supply from TopMetal1 alone,
# so a VDD strap must cross the 38.8 um band of short VDD! pins along its pin edge. The
# band of bank0, behind the west channel, sets the grid, and every other bank is moved east,
# where needed, until a strap lies within 12 um of its band's middle.
set strap_pitch 151.2
set vdd_band 38.8
set band_tolerance 12.0
set edge_channel 110.0
set strap_offset [expr {fmod($west + $edge_channel + $vdd_band / 2 - $core_west, $strap_pitch)}]

proc band_middle {x orientation} {
  if {$orientation eq "R90"} {
    return [expr {$x + $::bank_width - $::vdd_band / 2}]
  }
  expr {$x + $::vdd_band / 2}
}

proc turned_bank_x {least orientation} {
  set x $least
  while {1} {
    set middle [band_middle $x $orientation]
    set k [expr {round(($middle - $::core_west - $::strap_offset) / $::strap_pitch)}]
    set strap [expr {$::core_west + $::strap_offset + $k * $::strap_pitch}]
    if {abs($strap - $middle) <= $::band_tolerance} {
      return $x
    }
    set x [expr {$x + 0.48}]
  }
}

# Banks turned in two rows. The four middle banks face one channel in the middle of the
# die, which crosses the band where the slices and the crossbar lie. Bank0 and bank4 face a
# channel along the west edge, which also holds the capture pins' registers, and bank3 a
# channel along the east edge under the AXI4-Lite pins. R90 puts a bank's pins on its east
# edge and R270 on its west edge. Facing banks stand about 110 um apart, since the straps
# that their pin bands need are 151.2 um apart; the next step is 260 um.
set middle_channel 110.0
set back_gap 2.0
set bank_x(0) [turned_bank_x [expr {$west + $edge_channel}] R270]
set bank_x(1) [turned_bank_x [expr {$bank_x(0) + $bank_width + $back_gap}] R90]
set bank_x(2) [turned_bank_x [expr {$bank_x(1) + $bank_width + $middle_channel}] R270]
set bank_x(3) [turned_bank_x [expr {$bank_x(2) + $bank_width + $back_gap}] R90]
set bank_x(4) $bank_x(0)
set bank_x(5) $bank_x(1)
set bank_x(6) $bank_x(2)

# The south-east corner, behind bank6, holds the scanout buffers, upright and facing each
# other across the timing-generator channel, which opens east onto the scanout pins, and the
# link table above them, its pins up into the band beside the allocator
set timing_channel 120.0
set macro_gap 10.0
set east_edge [expr {max($bank_x(3) + $bank_width + $edge_channel, $bank_x(6) + $bank_width + $macro_gap + $scanout_width)}]
set core_east [expr {ceil($east_edge / $site_width) * $site_width}]
set east $core_east

# Outline at 64% utilization of the core less the macros, and the band between the rows
# from the core's height. The cells are the floorplan trial's placed area, 664,900 um2,
# and the 6% that the four-slice block gained from placement to the final layout.
set cell_area_estimate 705000.0
set utilization 0.64
set macro_area [expr {7 * $bank_width * $bank_height + $directory_width * $directory_height \
  + $link_width * $link_height + 2 * $capture_width * $capture_height + 2 * $scanout_width * $scanout_height}]
set core_area [expr {$macro_area + $cell_area_estimate / $utilization}]
set core_height [expr {$core_area / ($core_east - $core_west)}]
set core_north [expr {$core_south + ceil($core_height / $row_height) * $row_height}]
set north $core_north
set die_width [expr {$core_east + $core_west}]
set die_height [expr {$core_north + $core_south}]
set core_box [list $core_west $core_south $core_east $core_north]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site CoreSite
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, ratio %.2f" $die_width $die_height \
        [expr {$core_east - $core_west}] [expr {$core_north - $core_south}] [expr {$die_width / $die_height}]]

# Routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
set_routing_layers -signal Metal2-Metal5

# Place the banks, bank0 to bank3 north, flush with the core's north edge
set north_row [expr {$north - $bank_height}]
set band_south [expr {$south + $bank_height}]
set band_north $north_row
set slots {}
foreach index {0 1 2 3} orientation {R270 R90 R270 R90} {
  lappend slots [list $bank_x($index) $north_row $orientation]
}
foreach index {4 5 6} orientation {R270 R90 R270} {
  lappend slots [list $bank_x($index) $south $orientation]
}
place_all $bank $slots

# Scanout buffers: buffer 0 at the bottom with its pins up, buffer 1 above it with its
# pins down, flush with the core's east edge
set scanout_x [expr {$east - $scanout_width}]
set timing_south [expr {$south + $scanout_height}]
set timing_north [expr {$timing_south + $timing_channel}]
place_all $scanout_buffer [list [list $scanout_x $south MX] [list $scanout_x $timing_north R0]]

# Link table above the scanout buffers, pins up, reaching into the band's east end
set link_x [expr {$east - $link_width}]
set link_y [expr {$timing_north + $scanout_height + $macro_gap}]
place_all $link_table [list [list $link_x $link_y MX]]

# Line directory at the top of the band, pins down, east of the middle channel
set directory_x [expr {$bank_x(2) + $macro_gap}]
set directory_y [expr {$band_north - $macro_gap - $directory_height}]
place_all $directory [list [list $directory_x $directory_y R0]]

# Capture buffers in the band's west half, the first at the bottom with its pins up, the
# second at the top with its pins down, one after the other. Placed further east, beside the
# middle channel, they crowded the crossbar there more than the west channel here.
set capture_x [expr {$bank_x(0) + $macro_gap}]
place_all $capture_buffer [list [list $capture_x [expr {$band_south + $macro_gap}] MX] \
                                [list [expr {$capture_x + $capture_width + $macro_gap}] \
                                      [expr {$band_north - $macro_gap - $capture_height}] R0]]

# Places for the pins: the AXI4-Lite channel, the scanout bus at the timing-generator
# channel's mouth and the core clock in the middle channel
set axi_west [expr {$bank_x(3) + $bank_width}]
set axi_east $east
set bus_south $timing_south
set bus_north $timing_north
set clock_west [expr {$bank_x(5) + $bank_width}]
set clock_east $bank_x(6)

# Fix the macros
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep cells 10 um clear of each macro's pin edge and 4 um clear of its other edges, which
# also closes the gaps between banks. With 10 um all round, global routing left a tenth more
# gcell edges over capacity.
cut_rows_by_edge 4.0 10.0
