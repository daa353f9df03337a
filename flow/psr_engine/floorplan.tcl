# Floorplan of the four-slice block

# Outline: 3,160 x 1,977 um, with the core inset by about 20 um on the row and site grid
set die_width 3160.0
set die_height 1977.0
set core_box {19.68 18.9 3140.16 1958.04}
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site CoreSite
lassign $core_box core_west core_south core_east core_north

# Routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
set_routing_layers -signal Metal2-Metal5

source flow/macros.tcl

lassign [macro_size $bank] bank_width bank_height

# Macro edge: 20 um from the die on the west and south, flush with the core on the east
# and north
set west 20.0
set south 20.0
set east $core_east
set north $core_north

# Bank rows: three banks north facing south and three south facing north. The north banks
# stand 2 um apart, which clears the Metal3 and NWell shapes that reach their edges and
# gives bank6's channel the room. The south row keeps 10 um between banks for the core
# clock, which enters between bank4 and bank5.
set north_gap 2.0
set south_gap 10.0
set north_row [expr {$north - $bank_height}]
set band_south [expr {$south + $bank_height}]
set band_north $north_row
set north_end [expr {$west + 3 * $bank_width + 2 * $north_gap}]
set south_end [expr {$west + 3 * $bank_width + 2 * $south_gap}]
set slots {}
foreach {row gap orientation} [list $north_row $north_gap R0 $south $south_gap MX] {
  for {set column 0} {$column < 3} {incr column} {
    lappend slots [list [expr {$west + $column * ($bank_width + $gap)}] $row $orientation]
  }
}

# Bank6 turned in the north-east corner, its pins facing west into the channel beside bank2
set bank6_x [expr {$east - $bank_height}]
set bank6_y [expr {$north - $bank_width}]
lappend slots [list $bank6_x $bank6_y R270]
place_all $bank $slots

# TopMetal1 straps: the VDD strap that falls inside the band of short VDD! pins along
# bank6's pin edge sets the offset of the whole grid. A turned macro takes its supply only
# from TopMetal1, so each turned macro below is placed with a VDD strap in that band.
set vdd_band 38.8
set strap_pitch 151.2
set strap_offset [expr {fmod($bank6_x + $vdd_band / 2 - $core_west, $strap_pitch)}]
proc vdd_strap_at_or_below {x} {
  set k [expr {floor(($x - $::core_west - $::strap_offset) / $::strap_pitch)}]
  expr {$::core_west + $::strap_offset + $k * $::strap_pitch}
}
proc vdd_strap_at_or_above {x} {
  set k [expr {ceil(($x - $::core_west - $::strap_offset) / $::strap_pitch)}]
  expr {$::core_west + $::strap_offset + $k * $::strap_pitch}
}

# Scanout buffers in the south-east corner, turned to face each other across the
# timing-generator channel, which opens south onto the scanout pins and north onto the
# pocket under the directory and the east edge. Two neighbouring VDD straps fall inside
# their pin bands, 8 um off each band's middle, and that sets the block's position.
set scanout_band 47.0
set timing_channel 120.0
set scanout_block [expr {2 * $scanout_height + $timing_channel}]
set scanout_strap_inset [expr {$scanout_height + ($timing_channel - $strap_pitch) / 2}]
set scanout_x [expr {[vdd_strap_at_or_below [expr {$east - $scanout_block + $scanout_strap_inset}]] - $scanout_strap_inset}]
set timing_west [expr {$scanout_x + $scanout_height}]
set timing_east [expr {$timing_west + $timing_channel}]
place_all $scanout_buffer [list [list $scanout_x $south R90] [list $timing_east $south R270]]

# Line directory under bank6, pins down into the pocket above the scanout buffers. It is
# 38 um wider than the space east of the rows, so its west end reaches into the band, clear
# of bank5. It stands 40 um off the east edge and 50 um below bank6, so that wires between
# the pocket and the channel beside bank6 can pass at its east end as well as its west end.
# Both corners on its west end lie on the global router's 7.2 um gcell grid, so that the
# gcells beside the end are free of the macro and keep their full capacity for the wires
# that turn round it
set gcell 7.2
set directory_x [expr {ceil(($east - 40.0 - $directory_width) / $gcell) * $gcell}]
set directory_y [expr {floor(($bank6_y - 50.0 - $directory_height) / $gcell) * $gcell}]
place_all $directory [list [list $directory_x $directory_y R0]]

# Capture buffers at the west end of the band, turned to face each other across the
# capture channel, with a VDD strap in each pin band and room for the pin registers west
# of them
set capture_channel [expr {$strap_pitch - $vdd_band}]
set capture_strap [vdd_strap_at_or_above [expr {$west + 60.0 + $capture_height - $vdd_band / 2}]]
set capture_x [expr {$capture_strap - $capture_height + $vdd_band / 2}]
set capture_y [expr {($band_south + $band_north - $capture_width) / 2}]
set capture_east [expr {$capture_x + 2 * $capture_height + $capture_channel}]
place_all $capture_buffer [list [list $capture_x $capture_y R90] \
                                [list [expr {$capture_east - $capture_height}] $capture_y R270]]

# Link table in the middle of the band's west end, east of the capture buffers, pins up.
# Its traffic is one word a segment, so it crosses the band to the allocator, and the
# band's busy east end keeps its full height.
set link_x [expr {$capture_east + 50.0}]
set link_y [expr {($band_south + $band_north - $link_height) / 2}]
place_all $link_table [list [list $link_x $link_y MX]]

# Keep cells out of the dead-end slot between bank5 and scanout buffer 0
create_blockage -region [list $south_end $south $scanout_x $band_south]

# Thin the placement beside the directory's west end and bank2's south-east corner. Wires
# between the band and the two pockets of the east column turn round these corners, where
# the macro and its halo take part of every gcell, and global routing overflowed there by
# one to three tracks, on nets of the band's own logic. At 40% the netlist with the stopping
# scanout fill still left two edges one track over at the directory's south-west corner.
set thin_density 30
set halo 10.0
set directory_west [expr {$directory_x - $halo}]
create_blockage -region [list [expr {$directory_west - 40.0}] [expr {$directory_y - $halo - 40.0}] \
                              $directory_west [expr {$directory_y + $directory_height + $halo + 40.0}]] \
  -max_density $thin_density
create_blockage -region [list $directory_west [expr {$directory_y - $halo - 40.0}] \
                              [expr {$directory_x + 40.0}] [expr {$directory_y - $halo}]] \
  -max_density $thin_density
set bank2_east $north_end
create_blockage -region [list [expr {$bank2_east - 60.0}] [expr {$band_north - $halo - 40.0}] \
                              [expr {$bank2_east + 60.0}] [expr {$band_north + 20.0}]] \
  -max_density $thin_density

# Fix the macros
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep cells 10 um clear of every macro, which also closes the gaps between banks
cut_rows -halo_width_x 10 -halo_width_y 10

# The pins stand where release 1.1 put them (pins.tcl), so that the top level keeps its LEF. They lie in these
# regions: capture, descriptors and scan on the west edge of the band; AXI4-Lite above the
# channel west of bank6, clear of bank2's corner, where the channel's traffic turns into
# the band; the core clock and reset between bank4 and bank5, under the middle of the
# crossbar; scanout, the panel clock and reset at the south end of the timing-generator
# channel. The east edge stays free for the second ECO.
