# Cell area by unit, from a synthesis that keeps the units

set out $::env(BUILD_DIR)/units
file mkdir $out
set_thread_count $::env(NUM_THREADS)

# Read the kit as the flow's synthesis does
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef -library $lef
}
read_liberty $::env(CELL_SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty $lib
}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll*
              sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep every module, with logic moved across the borders as in the flat netlist
set_keep_hierarchy -all -across
set defines {}
foreach define $::env(RTL_DEFINES) {
  lappend defines -define $define
}
read_rtl -top $::env(DESIGN) {*}$defines {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
synthesize

report_cell_usage
write_netlist $out/units.v
