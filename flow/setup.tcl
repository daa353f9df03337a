# Kit and design set-up

set design $::env(DESIGN)
set build $::env(BUILD_DIR)

# Read the libraries at both corners
define_corners slow fast
read_liberty -corner slow $::env(CELL_SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(CELL_FAST_LIB)
foreach lib $::env(MACRO_FAST_LIBS) {
  read_liberty -corner fast $lib
}

# Open the netlist, or the database of the stage before
proc load_design {previous} {
  if {$previous eq "synth"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
      read_lef $lef
    }
    read_verilog $::env(LAYOUT_NETLIST)
    link_design $::design
  } else {
    read_db $::build/$previous.odb
  }
}

# Write the database and DEF of a stage
proc save_design {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
}

# Read the constraints and the wire values. With ::clock_tree_built set, the constraints
# propagate the clocks and count the port budgets from the built tree.
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(RC_SETTINGS)
  if {$::kit_via_resistance} {
    use_kit_via_resistance
  }
}

# Take the routing stage's layers and capacities, for an ECO or a trial
proc apply_route_settings {caller} {
  puts "$caller: routing settings of $::env(BLOCK_DIR)"
  uplevel #0 source $::env(BLOCK_DIR)/routing.tcl
}

# Cells the flow may not add
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1
              sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*}

set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

source flow/corner_rc.tcl
source flow/spares.tcl
source flow/decaps.tcl
source flow/clock_gates.tcl

# Settings of the block
source $::env(BLOCK_DIR)/setup.tcl

# Extract only a layout without opens or shorts, unless the block's settings ask otherwise
set extraction_options {}

# Let the tool add options of its own
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
