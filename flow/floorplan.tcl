# Floorplan

source flow/setup.tcl
load_design synth
read_constraints
set_dont_use $dont_use

# Outline, macros and blockages of the block
source $::env(FLOORPLAN_FILE)

# Keep router wires on Metal1 2 um clear of every macro. The macros draw wide Metal1 up to
# their edges, and a wire along one breaks the kit's wide-line spacing rule (M1.e).
set block [ord::get_db_block]
set metal1 [[ord::get_db_tech] findLayer Metal1]
set clearance [expr {round(2.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal1 [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]
  }
}

# Pins of the block
source $::env(BLOCK_DIR)/pins.tcl

# Swap in the scan flops before the grid is built
source flow/scan.tcl
replace_scan_flops

source flow/pdn.tcl

save_design floorplan
