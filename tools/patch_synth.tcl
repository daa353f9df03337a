# Synthesis of a metal-only patch onto spare cells

set_thread_count 1
read_liberty $::env(CELL_SLOW_LIB)

# Allow the spare cells' masters alone
set barred {}
foreach cell [get_lib_cells *] {
  set name [get_name $cell]
  if {$name ni $::env(SPARE_MASTERS)} {
    lappend barred $name
  }
}
set_dont_use $barred
set_port_buffer -none

read_rtl -top $::env(PATCH_TOP) {*}$::env(PATCH_FILES)
synthesize

report_cell_usage
write_netlist $::env(PATCH_NETLIST)
