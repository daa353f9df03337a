# Restart ECO of the two-slice block

source eco/eco_common.tcl

set block [ord::get_db_block]
set stages {de_pipe hsync_pipe vsync_pipe shown_pipe read_pipe}
set stage_count 19
set gate_cell sg13g2_and2_1

# Report the start's timing and limits on its extracted wires
proc report_layout {file} {
  report_worst_slack -max > $file
  report_worst_slack -min >> $file
  report_tns >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -digits 3 -fields {fanout cap slew} >> $file
  puts [format "restart: %s worst setup slack %.3f ns, hold %.3f ns, %d slew and %d load violations" \
          [file tail $file] [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] \
          [sta::max_capacitance_violation_count]]
}

extract_wires $eco_out.start.spef
file delete $eco_out.start.spef
report_layout $eco_out.before.rpt

remove_plain_fill
global_route -start_incremental
set before [cell_places]

# Clear the timing generator's output stages while it is stopped: each stage register
# takes its data through an AND gate with the running flag, placed beside it
set running [[[$block findInst {u_timing.running$_DFF_P_}] findITerm Q] getNet]
set gate_master [[ord::get_db] findMaster $gate_cell]
set gated 0
foreach inst [$block getInsts] {
  if {![regexp {^u_timing\.(\w+)\\?\[(\d+)\\?\]\$_DFF_P_$} [$inst getName] match stage bit]} continue
  if {$stage ni $stages} continue
  set data [$inst findITerm D]
  set old [$data getNet]
  set name "eco_restart_${stage}_$bit"
  set gate [odb::dbInst_create $block $gate_master $name]
  set new [odb::dbNet_create $block "${name}_d"]
  $data disconnect
  $data connect $new
  [$gate findITerm A] connect $old
  [$gate findITerm B] connect $running
  [$gate findITerm X] connect $new
  $gate setOrient [$inst getOrient]
  $gate setLocation {*}[$inst getLocation]
  $gate setPlacementStatus PLACED
  incr gated
  puts "restart: [$inst getName] gated by $name"
}
if {$gated != $stage_count} {
  error "restart: $gated stage registers found, expected $stage_count"
}

# Repair slew, load and timing on the extracted wires, so that no driver stays too small for
# the wire that the router gave it, then hold with the route stage's margin. The clock
# network stays as it is.
hold_clock_network
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
release_all

route_changes $before {}
save_eco
report_layout $eco_out.after.rpt
