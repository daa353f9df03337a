# Workload power and static IR drop

# Read the typical corner of the cells and SRAMs
read_liberty $::env(CELL_TYP_LIB)
foreach lib $::env(MACRO_TYP_LIBS) {
  read_liberty $lib
}

# Read the final layout
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT)
read_sdc $::env(SDC_FILE)
source $::env(RC_SETTINGS)
if {[file exists $::env(SPEF)]} {
  puts "power: parasitics from $::env(SPEF)"
  read_spef $::env(SPEF)
} else {
  puts "power: parasitics estimated from the placement"
  estimate_parasitics -placement
}

# Feed points where the top level's straps cross the block's
source scripts/power_sources.tcl

# Annotate the workload's activity
puts "power: activity from $::env(ACTIVITY)"
source scripts/power_activity.tcl
set annotated [read_net_activity $::env(ACTIVITY)]
set all_pins [expr {[llength [get_pins -hierarchical *]] + [llength [all_inputs]] + [llength [all_outputs]]}]
puts [format "power: %d of %d pins and ports annotated (%.2f%%)" $annotated $all_pins \
  [expr {100.0 * $annotated / $all_pins}]]
report_activity_annotation
report_power

# Solve each rail from its feed points, then take the worst drop from the node voltages
set supply $::env(SUPPLY_V)
set limit_pct $::env(IR_LIMIT_PCT)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set failures 0
foreach net_name {VDD VSS} {
  set voltage_file $::env(SOURCES_DIR)/$net_name.voltage.csv
  analyze_power_grid -net $net_name -vsrc $::env(SOURCES_DIR)/$net_name.vsrc -voltage_file $voltage_file \
    -error_file $::env(SOURCES_DIR)/$net_name.errors.txt
  set worst 0.0
  set nodes 0
  set file [open $voltage_file r]
  gets $file
  while {[gets $file line] >= 0} {
    set voltage [lindex [split $line ,] end]
    if {![string is double -strict [string trim $voltage]]} continue
    set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
    incr nodes
  }
  close $file
  set drop_pct [expr {100.0 * $worst / $supply}]
  if {!$nodes} {
    puts "power: FAIL $net_name has no solved node"
    incr failures
  } elseif {$drop_pct > $limit_pct} {
    puts [format "power: FAIL %s static drop %.1f mV (%.2f%% of %.1f V) over %.2f%%, %d nodes" \
      $net_name [expr {1000.0 * $worst}] $drop_pct $supply $limit_pct $nodes]
    incr failures
  } else {
    puts [format "power: %s static drop %.1f mV (%.2f%% of %.1f V), limit %.2f%%, %d nodes" \
      $net_name [expr {1000.0 * $worst}] $drop_pct $supply $limit_pct $nodes]
  }
}
puts [expr {$failures ? "check: FAIL" : "check: pass"}]
exit [expr {$failures ? 1 : 0}]
