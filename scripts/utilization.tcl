# Standard-cell utilization

source scripts/check_common.tcl
set block [open_layout]
set target 64.0
set band 2.0

# Sum the placed standard cells, without fill, and the macros
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set free_area [expr {$core_area - $macro_area}]
if {$free_area <= 0} {
  fail "the macros fill the core"
  verdict utilization
}
set utilization [expr {100.0 * $cell_area / $free_area}]

puts [format "check: core %.0f um2, macros %.0f um2, free %.0f um2" $core_area $macro_area $free_area]
puts [format "check: %d standard cells, %.0f um2" $cells $cell_area]
set line [format "utilization %.1f %% of the core less the macros, target %.1f %% +- %.1f" $utilization $target $band]
if {abs($utilization - $target) > $band} {
  fail $line
} else {
  pass $line
}
verdict utilization
