# Clock tree

source flow/setup.tcl
load_design place
read_constraints
set_dont_use $dont_use

# Put each clock gate at the centre of its loads
place_clock_gates
detailed_placement

# Build the trees, below every gate too
estimate_parasitics -placement
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
  {*}$clock_tree_options
set_propagated_clock [all_clocks]

# Drive the core clock's run of about 1,000 um from its pin to the root buffer with a buffer
# halfway along it: the port's driver alone gave the root's input 0.23 ns of slew
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_net [$block findNet clk_core]
lassign [[$block findBTerm clk_core] getFirstPinLocation] found pin_x pin_y
set root [[lindex [$clock_net getITerms] 0] getInst]
lassign [$root getLocation] root_x root_y
insert_buffer -net clk_core -buffer_cell sg13g2_buf_8 -buffer_name clk_core_pin_drive -net_name clk_core_pin_drive \
  -location [list [expr {($pin_x + $root_x) / 2.0 / $dbu}] [expr {($pin_y + $root_y) / 2.0 / $dbu}]]

# Count port budgets from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Latest clock arrival at the registers of a clock, slow corner
proc latest_clock_arrival {clock} {
  tcl::mathfunc::max {*}[lmap pin [all_registers -clock $clock -clock_pins] {
    get_property $pin arrival_max_rise
  }]
}

# Delay the root of the AXI tree, buffer by buffer near its pin, until its mean latency
# meets the core tree's, so that the synchronous paths between the two need no hold chains.
# Stop where one more buffer, adding what the last one did, would take the latest AXI
# register past 2.85 ns. The 3.0 ns insertion limit binds both trees, the routed AXI tree
# comes out a few tens of picoseconds later than this estimate, and the routed core tree's
# mean up to 0.3 ns earlier, so the hold repair takes what remains between the two.
set axi_latest_limit 2.85
set core_latency [mean_clock_arrival clk_core slow]
lassign [[[ord::get_db_block] findBTerm clk_axi] getFirstPinLocation] found pin_x pin_y
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set step 0.0
for {set stage 1} {$stage <= 40} {incr stage} {
  set axi_latency [mean_clock_arrival clk_axi slow]
  if {$axi_latency >= $core_latency - 0.05} break
  if {[latest_clock_arrival clk_axi] + $step > $axi_latest_limit} break
  insert_buffer -net clk_axi -buffer_cell sg13g2_buf_4 -buffer_name clk_axi_delay -net_name clk_axi_delay \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu - 15.0 - 4.0 * $stage}]]
  estimate_parasitics -placement
  set step [expr {[mean_clock_arrival clk_axi slow] - $axi_latency}]
}
puts [format "clock: clk_core mean %.3f ns, clk_axi mean %.3f ns and latest %.3f ns after %d root buffers" \
        $core_latency [mean_clock_arrival clk_axi slow] [latest_clock_arrival clk_axi] [expr {$stage - 1}]]
read_constraints
estimate_parasitics -placement

# Registers whose D pins a net reaches through buffers and inverters
proc read_registers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst getFirstOutput] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "D"} {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

# Earliest early and late clock arrival over a list of pins
proc earliest {pins} {
  set early [lmap pin $pins { get_property [get_pins $pin] arrival_min_rise }]
  set late [lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]
  list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::min {*}$late]
}

# Move each SRAM clock pin up the tree, a level at a time, until it comes at least 0.05 ns
# before the registers that take its read data, at both ends of the corners. The read data
# leaves a bank 9.0 ns after its clock, so a late SRAM clock costs that path directly, and
# the routed wires move these arrivals by a few picoseconds against the estimate here.
# A move stops where the upper net would give the pin more than the trees' 0.17 ns of slew:
# a wide net near the tree's root reached 0.23 ns at the link table, over the SDCs' 0.20 ns.
set sram_clock_lead 0.05
set sram_clock_slew 0.17
set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach macro $macros {
  foreach port {A B} {
    set clock_term [$macro findITerm ${port}_CLK]
    if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} continue
    set readers {}
    foreach iterm [$macro getITerms] {
      if {[string match ${port}_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend readers {*}[lmap name [read_registers [$iterm getNet]] { string cat $name /CLK }]
      }
    }
    if {![llength $readers]} continue
    lassign [earliest $readers] readers_early readers_late

    # Read registers behind one clock gate: the gate's own clock net comes before them by
    # the gate's delay, so the SRAM takes that net where it has room for one more sink
    set gates [lsort -unique [lmap pin $readers {
      clock_gate_of [[$block findInst [file dirname $pin]] findITerm CLK]
    }]]
    lassign [earliest [list "[$macro getName]/${port}_CLK"]] early late
    if {[llength $gates] == 1 && [lindex $gates 0] ne "" && \
        !($early <= $readers_early - $sram_clock_lead && $late <= $readers_late - $sram_clock_lead)} {
      set gate_net [[[lindex $gates 0] findITerm CLK] getNet]
      set leaf [$clock_term getNet]
      if {[llength [$gate_net getITerms]] <= 8 && $gate_net ne $leaf} {
        set driver ""
        foreach iterm [$leaf getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        $clock_term disconnect
        $clock_term connect $gate_net
        estimate_parasitics -placement
        set slew [get_property [get_pins "[$macro getName]/${port}_CLK"] slew_max]
        if {$slew > $sram_clock_slew} {
          $clock_term disconnect
          $clock_term connect $leaf
          estimate_parasitics -placement
          puts [format "clock: %s/%s_CLK stays on %s, since its gate's clock %s would give it %.3f ns of slew" \
                  [$macro getName] $port [$leaf getName] [$gate_net getName] $slew]

          # Hang the SRAM's own leaf buffer on the gate's clock instead, where the leaf drives
          # the SRAM alone: the buffer keeps the long wire off the gate's net
          if {$driver ne "" && [llength [$leaf getITerms]] == 2 && \
              [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            set buffer_input [$driver getFirstInput]
            set parent [$buffer_input getNet]
            $buffer_input disconnect
            $buffer_input connect $gate_net
            estimate_parasitics -placement
            set slews [lmap iterm [concat [$gate_net getITerms] [list $clock_term]] {
              expr {[$iterm isInputSignal] ? \
                [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max] : \
                [continue]}
            }]
            set slew [tcl::mathfunc::max {*}$slews]
            if {$slew > $sram_clock_slew} {
              $buffer_input disconnect
              $buffer_input connect $parent
              estimate_parasitics -placement
              puts [format "clock: %s stays on %s, since %s would reach %.3f ns of slew" \
                      [$driver getName] [$parent getName] [$gate_net getName] $slew]
            } else {
              puts "clock: [$driver getName], the leaf of [$macro getName]/${port}_CLK, moved to [$gate_net getName]"
            }
          }
        } else {
          if {$driver ne "" && [llength [$leaf getITerms]] == 1} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $leaf
          }
          puts "clock: [$macro getName]/${port}_CLK moved to [$gate_net getName], the clock of its read registers' gate"
        }
      }
    }

    for {set level 0} {$level < 3} {incr level} {
      lassign [earliest [list "[$macro getName]/${port}_CLK"]] early late
      if {$early <= $readers_early - $sram_clock_lead && $late <= $readers_late - $sram_clock_lead} break
      set leaf [$clock_term getNet]
      set driver ""
      foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
      set parent [[$driver getFirstInput] getNet]
      if {[llength [$parent getITerms]] > 8} break
      $clock_term disconnect
      $clock_term connect $parent
      estimate_parasitics -placement
      set slew [get_property [get_pins "[$macro getName]/${port}_CLK"] slew_max]
      if {$slew > $sram_clock_slew} {
        $clock_term disconnect
        $clock_term connect $leaf
        estimate_parasitics -placement
        puts [format "clock: %s/%s_CLK stays on %s, since %s would give it %.3f ns of slew" \
                [$macro getName] $port [$leaf getName] [$parent getName] $slew]
        break
      }
      if {[llength [$leaf getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $leaf
      }
      puts "clock: [$macro getName]/${port}_CLK moved up to [$parent getName]"
    }
  }
}

# Repair the timing behind the tree; SRAM inputs get 0.1 ns of hold margin
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1

# Put back the input buffers that timing repair took out, since every input must meet a
# buffer before its logic
buffer_ports -inputs
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

save_design cts
