# Power grid

# Supply nets of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails and TopMetal1 straps, which are the block's supply pins. Metal5
# stays free for signals in the core, because a Metal5 strap over a rail blocks that rail's
# stacked vias to TopMetal1 along the whole row.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch $strap_pitch -offset [format %.2f $strap_offset] \
  -starts_with POWER

# Join each rail to a strap through a stack of single cuts on routing tracks. A stack as
# wide as the strap, in every row, took about half the Metal2 and Metal4 tracks under
# each strap, and global routing overflowed there. One cut a level carries a row's current.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 1 -ongrid {Metal2 Metal3 Metal4}

# Upright macros: Metal5 straps 10 um apart cross their Metal4 pins, so that both nets
# reach the short VDD! pins along the pin edge
define_pdn_grid -name macros -macro -orient {R0 MX} -cells {RM_IHPSG13_.*} -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

# Turned macros have their Metal4 pins running across. The core's TopMetal1 straps reach
# them through stacked vias, and the floorplan places each one with a VDD strap inside the
# band of short VDD! pins along its pin edge.
define_pdn_grid -name turned -macro -orient {R90 R270} -cells {RM_IHPSG13_.*} -halo 2.0 -grid_over_boundary
add_pdn_connect -grid turned -layers {Metal4 TopMetal1}

pdngen

# Check that every cell and macro pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS
