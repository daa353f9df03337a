# Synthesis set-up: the kit, the rules and the design

set_thread_count $::env(NUM_THREADS)

# Read the kit
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef -library $lef
}
read_liberty $::env(CELL_SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty $lib
}

# Keep latches, three-state cells, delay cells and scan flops out of the logic. Scan flops
# come in by swapping after the floorplan.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll*
              sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn*}

# Keep every register of the source under its own name and polarity, so that sign-off's
# register checks and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep every module where a report by unit asks for it
if {[info exists keep_units] && $keep_units} {
  set_keep_hierarchy -all -across
}

set defines {}
foreach define $::env(RTL_DEFINES) {
  lappend defines -define $define
}
read_rtl -top $::env(DESIGN) {*}$defines {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
