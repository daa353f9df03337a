# Worst paths by clock group

source flow/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
load_design $stage
set ::clock_tree_built 1
read_constraints
# A routed layout is timed on its extraction with each corner's capacitance factor.
# PATHS_SPEF_SLOW and PATHS_SPEF_FAST time it on other corner SPEFs as they are, such as
# the sign-off command's, to compare extractions
if {$stage eq "final" || [file exists $build/$stage.spef]} {
  set spef_slow [expr {[info exists ::env(PATHS_SPEF_SLOW)] ? $::env(PATHS_SPEF_SLOW) : "$build/$stage.spef"}]
  set spef_fast [expr {[info exists ::env(PATHS_SPEF_FAST)] ? $::env(PATHS_SPEF_FAST) : "$build/$stage.spef"}]
  foreach spef [list $spef_slow $spef_fast] {
    if {![file exists $spef]} { error "paths: no SPEF $spef" }
  }
  puts "paths: wires from $spef_slow (slow) and $spef_fast (fast)"
  if {[info exists ::env(PATHS_SPEF_SLOW)]} {
    read_spef -corner slow $spef_slow
  } else {
    read_corner_spef $spef_slow slow -corner slow
  }
  if {[info exists ::env(PATHS_SPEF_FAST)]} {
    read_spef -corner fast $spef_fast
  } else {
    read_corner_spef $spef_fast fast -corner fast
  }
} else {
  estimate_parasitics -placement
}

# Largest stage delays of a path, as pin and increment
proc largest_stages {path_end count} {
  set stages {}
  set previous ""
  foreach point [get_property $path_end points] {
    set arrival [get_property $point arrival]
    set pin [get_full_name [get_property $point pin]]
    if {$previous ne ""} {
      lappend stages [list $pin [expr {$arrival - $previous}]]
    } else {
      puts [format "paths:   launch %s at %.3f" $pin $arrival]
    }
    set previous $arrival
  }
  set stages [lsort -real -decreasing -index 1 $stages]
  lmap stage [lrange $stages 0 [expr {$count - 1}]] {
    format "%s %.3f" [lindex $stage 0] [lindex $stage 1]
  }
}

# Report the worst path of each group for a check at a corner
proc report_group {name check corner args} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths {*}$args -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts "paths: $name $check $corner none"
    return
  }
  set path_end [lindex $ends 0]
  puts [format "paths: %s %s %s slack %.3f from %s to %s" $name $check $corner [get_property $path_end slack] \
          [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  foreach stage [largest_stages $path_end 3] {
    puts "paths:   stage $stage"
  }
}

# Register-to-register groups by launch and capture clock, then the ports
proc registers_of {clock} {
  all_registers -clock $clock
}
foreach {check corner} {setup slow hold fast hold slow} {
  report_group core $check $corner -from [registers_of clk_core] -to [registers_of clk_core]
  report_group axi $check $corner -from [registers_of clk_axi] -to [registers_of clk_axi]
  report_group core_to_axi $check $corner -from [registers_of clk_core] -to [registers_of clk_axi]
  report_group axi_to_core $check $corner -from [registers_of clk_axi] -to [registers_of clk_core]
  report_group panel $check $corner -from [registers_of clk_panel] -to [registers_of clk_panel]
  report_group inputs $check $corner -from [all_inputs]
  report_group outputs $check $corner -to [all_outputs]
  foreach clock {clk_core clk_axi clk_panel} {
    set enables [clock_gate_enables $clock]
    if {![llength $enables]} {
      puts "paths: enable_$clock $check $corner none"
      continue
    }
    report_group enable_$clock $check $corner -to $enables
  }
}
