# Clock gate report

source scripts/check_common.tcl
source flow/scan.tcl
source flow/clock_gates.tcl
set block [open_layout]

# Unit of an instance: its top-level instance name, slices together
proc unit_of {name} {
  set parts [split [string map {\\ ""} $name] .]
  if {[llength $parts] == 1} {
    return [expr {[string match spare_* $name] ? "spares" : "top"}]
  }
  set top [lindex $parts 0]
  regsub {\[[0-9]+\]$} $top {[*]} top
  return $top
}

# Count the registers of each unit
set flops [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  dict incr flops [unit_of [$inst getName]]
  incr total
}
puts "check: $total flip-flops"

# Walk each gate's loads: its own registers, and the gates that it feeds
set gates [clock_gate_insts]
set behind [dict create]
set gate_count [dict create]
set gated 0
set slice_gates 0
set slice_own 0
foreach gate $gates {
  set name [$gate getName]
  set unit [unit_of $name]
  dict incr gate_count $unit
  set is_slice_gate [string match *u_slice.u_gate.u_cell $name]
  incr slice_gates $is_slice_gate
  set own 0
  set inner 0
  foreach sink [gate_sinks $gate] {
    if {[is_scan_flop $sink]} {
      incr own
    } elseif {[[$sink getMaster] getName] eq $clock_gate_master} {
      incr inner
    } elseif {![[$sink getMaster] isBlock]} {
      fail "$name clocks [$sink getName] ([[$sink getMaster] getName]), neither a register nor a gate"
    }
  }
  if {$own == 0 && $inner == 0} {
    fail "$name clocks no register"
  }
  if {[source_port [[$gate findITerm SCE] getNet]] ne "scan_en"} {
    fail "$name/SCE is not on scan_en"
  }
  if {[string match spare_* $name]} {
    fail "$name is a spare"
  }
  dict incr behind $unit $own
  incr gated $own
  if {$is_slice_gate} {
    incr slice_own $own
  }
}

# Report by unit
foreach unit [lsort [dict keys $flops]] {
  set count [expr {[dict exists $gate_count $unit] ? [dict get $gate_count $unit] : 0}]
  set own [expr {[dict exists $behind $unit] ? [dict get $behind $unit] : 0}]
  puts [format "check: %-14s %5d flip-flops, %4d gates, %5d flip-flops behind a gate (%.1f%%)" \
          $unit [dict get $flops $unit] $count $own [expr {100.0 * $own / [dict get $flops $unit]}]]
}

# Each register counts once, at its innermost gate
if {![llength $gates]} {
  fail "no clock gate found"
}
pass [format "%d gates: %d slice gates and %d others" [llength $gates] $slice_gates [expr {[llength $gates] - $slice_gates}]]
pass [format "%d of %d flip-flops behind a gate (%.1f%%), %d of them behind a gate other than a slice gate (%.1f%%)" \
        $gated $total [expr {100.0 * $gated / $total}] [expr {$gated - $slice_own}] \
        [expr {100.0 * ($gated - $slice_own) / $total}]]

verdict "clock gate report"
