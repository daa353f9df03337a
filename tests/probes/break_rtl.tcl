# Faulty RTL copies for the probe test

lassign $argv fault rtl_dir out_dir

# Each fault replaces one piece of text in one file, which must occur exactly once
set faults [dict create]

# slice 0's clock gate held open through its test enable
dict set faults gate_open file slice.sv
dict set faults gate_open from "  clock_gate u_gate (\n    .clk         (clk),\n    .enable      (enable),\n    .test_enable (scan_en),\n"
dict set faults gate_open to "  clock_gate u_gate (\n    .clk         (clk),\n    .enable      (enable),\n    .test_enable (scan_en | (INDEX == 0)),\n"

# link table arbiter: mask kept while the ports request, so the order is fixed
dict set faults fixed_order file seg_link.sv
dict set faults fixed_order from "    end else if (hit != '0) begin\n"
dict set faults fixed_order to "    end else if (!(hit != '0)) begin\n"

# bank arbiters: enable of the mask's clock gate stuck at 0 outside reset, so the order is fixed
dict set faults mask_enable_off file bank_port.sv
dict set faults mask_enable_off from "    .enable      (rst | (hit != '0)),\n"
dict set faults mask_enable_off to "    .enable      (rst | 1'b0),\n"

# bank arbiters: clock of the mask's gate stuck at 0 once reset ends, so mask_q keeps its reset value
# Stuck from time 0 instead, mask_q stays unknown in the simulator and the bench fails as well.
dict set faults mask_clock_off file bank_port.sv
dict set faults mask_clock_off from "  clock_gate u_mask_gate (\n    .clk         (clk),\n"
dict set faults mask_clock_off to "  clock_gate u_mask_gate (\n    .clk         (clk & rst),\n"

# demand condition of slice 1's merge decoder inverted
dict set faults early_demand file slice_fetch.sv
dict set faults early_demand from "      if ((need_now || need_next) && consumed + 1'b1 > demand) begin\n"
dict set faults early_demand to \
  "      if (((need_now || need_next) && consumed + 1'b1 > demand) != (INDEX == 1 && DEPTH == 3)) begin\n"

# slice 0's merge decoder starts a row with one credit too many
dict set faults extra_credit file slice_fetch.sv
dict set faults extra_credit from "        credits <= 3'(DEPTH - 1);\n"
dict set faults extra_credit to "        credits <= 3'(DEPTH - 1) + 3'(INDEX == 0 && DEPTH == 3);\n"

# slice 0's packer takes the green component of its first pixel as a first component too
dict set faults first_green file scanout_ctrl.sv
dict set faults first_green from "    assign is_first = (comp == 2'd0) && (pixel == '0);\n"
dict set faults first_green to "    assign is_first = (((s == 0) ? {comp\[1\], 1'b0} : comp) == 2'd0) && (pixel == '0);\n"

# gate cell replaced by a latch and an AND, which leaves the gate probes nothing to bind to
dict set faults no_gate_cell file clock_gate.sv
dict set faults no_gate_cell from \
  "  sg13g2_slgcp_1 u_cell (\n    .CLK  (clk),\n    .GATE (enable),\n    .SCE  (test_enable),\n    .GCLK (gclk)\n  );\n"
dict set faults no_gate_cell to \
  "  logic open;\n\n  always_latch begin\n    if (!clk) open = enable | test_enable;\n  end\n\n  assign gclk = clk & open;\n"

if {![dict exists $faults $fault] || $out_dir eq ""} {
  puts stderr "usage: tclsh tests/probes/break_rtl.tcl [join [dict keys $faults] |] RTL_DIR OUT_DIR"
  exit 2
}

# Copy the RTL
file delete -force $out_dir
file mkdir $out_dir
set sources [glob -directory $rtl_dir *.sv]
foreach source $sources {
  file copy $source $out_dir
}
puts "break_rtl: [llength $sources] files copied to $out_dir"

# Apply the fault
set name [dict get $faults $fault file]
set from [dict get $faults $fault from]
set path [file join $out_dir $name]
set file [open $path r]
set text [read $file]
close $file
set count 0
for {set at [string first $from $text]} {$at >= 0} {set at [string first $from $text [expr {$at + 1}]]} {
  incr count
}
if {$count != 1} {
  puts stderr "break_rtl: the text of $fault occurs $count times in $name, expected once"
  exit 1
}
set file [open $path w]
puts -nonewline $file [string map [list $from [dict get $faults $fault to]] $text]
close $file
puts "break_rtl: $fault applied to $name"
