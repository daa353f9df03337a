# Clock report: insertion delay and skew at one corner

set corner $::env(CORNER)
set insertion_limit 3.0
set skew_limit 0.6

# Read one corner alone, as sign-off does
set cell_lib [expr {$corner eq "slow" ? $::env(CELL_SLOW_LIB) : $::env(CELL_FAST_LIB)}]
set macro_libs [expr {$corner eq "slow" ? $::env(MACRO_SLOW_LIBS) : $::env(MACRO_FAST_LIBS)}]
read_liberty $cell_lib
foreach lib $macro_libs {
  read_liberty $lib
}

source scripts/check_common.tcl
set block [open_layout]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/corner_rc.tcl
if {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
  read_corner_spef $::env(SPEF) $corner
} else {
  source $::env(RC_SETTINGS)
  use_kit_via_resistance
  estimate_parasitics -placement
}
puts "check: corner $corner"

# Latency of a clock pin, midway between its early and late arrival
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

set means {}
foreach clock {clk_core clk_axi clk_panel} {
  set times {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock]} continue
    set time [latency $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    fail "$clock reaches no register"
    continue
  }
  set insertion [tcl::mathfunc::max {*}$times]
  set earliest [tcl::mathfunc::min {*}$times]
  set skew [expr {$insertion - $earliest}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $clock $mean
  set line [format "%-9s %6d registers, insertion %.3f ns, earliest %.3f ns, mean %.3f ns, skew %.3f ns" \
              $clock [llength $times] $insertion $earliest $mean $skew]
  if {$clock ne "clk_panel" && ($insertion > $insertion_limit || $skew > $skew_limit)} {
    fail "$line, limits $insertion_limit and $skew_limit ns"
  } else {
    pass $line
  }
}

# Registers whose D pin a net reaches through buffers and inverters
proc readers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set out [[$inst getFirstOutput] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      } elseif {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    }
  }
  return $found
}

# An SRAM port's clock may not come later than the registers that take its read data
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach port {A B} {
    set clock_term [$macro findITerm ${port}_CLK]
    if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} continue
    set times {}
    foreach iterm [$macro getITerms] {
      if {![string match ${port}_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      foreach reader [readers [$iterm getNet]] {
        set time [latency [get_pins "[$reader getName]/CLK"]]
        if {$time ne ""} {
          lappend times $time
        }
      }
    }
    set time [latency [get_pins "[$macro getName]/${port}_CLK"]]
    if {![llength $times] || $time eq ""} continue
    set first [tcl::mathfunc::min {*}$times]
    set line [format "%s/%s_CLK %.3f ns, its %d read-data registers from %.3f ns" \
                [$macro getName] $port $time [llength $times] $first]
    if {$time > $first + 0.001} {
      fail "$line: the SRAM's clock comes later"
    } else {
      pass $line
    }
  }
}

# The two synchronous trees share one insertion target
if {[dict exists $means clk_core] && [dict exists $means clk_axi]} {
  set gap [expr {abs([dict get $means clk_core] - [dict get $means clk_axi])}]
  set line [format "clk_core and clk_axi mean latencies %.3f ns apart" $gap]
  if {$gap > $skew_limit} {
    fail "$line, over the skew limit"
  } else {
    pass $line
  }
}

# Read back the clock-path slew limits
# The timer writes each limit as a number on named clocks, whatever expression the SDC used,
# so its own copy of the constraints is parsed rather than the SDC file.
set limits {}
set channel [file tempfile sdc_copy clock_report.sdc]
close $channel
write_sdc $sdc_copy
set channel [open $sdc_copy]
foreach line [split [read $channel] "\n"] {
  if {![string match "set_max_transition *" $line] || ![string match "*get_clocks*" $line]} continue
  if {[string match "* -data_path *" $line]} continue
  if {![regexp {^set_max_transition(?: -(?:clock_path|rise|fall))* (\S+) \[get_clocks \{?([^\]\}]*)\}?\]$} \
          $line -> value names] || ![string is double -strict $value] || ![llength $names]} {
    fail "unparsed slew limit: $line"
    continue
  }
  foreach name $names {
    if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
      dict set limits $name $value
    }
  }
}
close $channel
file delete $sdc_copy

# Measure the slew at every clock-tree pin
set tree_pins {}
set worst {}
set over {}
set unknown {}
foreach pin [get_pins *] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  set slew [get_property $pin slew_max]
  set name [get_full_name $pin]
  foreach clock $clocks {
    set clock [get_name $clock]
    dict incr tree_pins $clock
    if {$slew eq ""} {
      dict lappend unknown $clock $name
      continue
    }
    if {![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 0]} {
      dict set worst $clock [list $slew $name $pin]
    }
    if {[dict exists $limits $clock] && $slew > [dict get $limits $clock]} {
      dict lappend over $clock [list $slew $name]
    }
  }
}

# Compare each clock's worst pin with its limit
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  if {![dict exists $limits $clock]} {
    fail "no clock-path slew limit on $clock in $::env(SDC_FILE)"
    continue
  }
  set limit [dict get $limits $clock]
  if {[dict exists $unknown $clock]} {
    set names [dict get $unknown $clock]
    fail "no slew at [llength $names] $clock tree pins, such as [lindex $names 0]"
  }
  if {![dict exists $worst $clock]} {
    fail "no clock-tree pin found for $clock"
    continue
  }
  lassign [dict get $worst $clock] slew name pin
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set line [format "%-9s %6d tree pins, worst slew %.3f ns at %s (%s), limit %.3f ns" \
              $clock [dict get $tree_pins $clock] $slew $name $cell $limit]
  if {![dict exists $over $clock]} {
    pass $line
    continue
  }
  set late [lsort -real -decreasing -index 0 [dict get $over $clock]]
  foreach item [lrange $late 0 4] {
    lassign $item slew name
    fail [format "slew %.3f ns at %s on the %s tree, over the %.3f ns limit" $slew $name $clock $limit]
  }
  if {[llength $late] > 5} {
    fail [format "slew of %d %s tree pins over the %.3f ns limit, %d not listed" \
            [llength $late] $clock $limit [expr {[llength $late] - 5}]]
  }
}

verdict "clock report ($corner)"
