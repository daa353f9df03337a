# Equivalence job file

# Arguments: JOB KIND GOLDEN CANDIDATE LIBS...; KIND is rtl (the reference of gatesyn ref,
# with its boxes and the synthesis stages as hints) or netlist (two netlists, register by
# register). Paths of the designs are relative to the folder of the job.
lassign $argv job kind golden candidate
set libs [lrange $argv 4 end]
if {$kind ni {rtl netlist} || ![llength $libs]} {
  puts stderr "usage: tclsh tools/eqcheck_job.tcl JOB rtl|netlist GOLDEN CANDIDATE LIB..."
  exit 2
}

proc quoted {items} {
  set words {}
  foreach item $items {
    lappend words "'$item'"
  }
  return "\[[join $words {, }]\]"
}

set lines {}
if {$kind eq "rtl"} {
  lappend lines "input_paths:"
  lappend lines "  - [quoted [list $golden $golden.boxes]]"
  lappend lines "  - [quoted [list $candidate $golden.boxes]]"
} else {
  lappend lines "input_paths: [quoted [list $golden $candidate]]"
}
lappend lines "verilog_design1_top: psr_engine"
lappend lines "verilog_design2_top: psr_engine"
lappend lines "liberty_files: [quoted $libs]"

# Pair registers one to one where both sides are netlists; the reference holds words
# and x, which the synthesis stages lead to the netlist.
if {$kind eq "rtl"} {
  lappend lines "mode: replace"
  lappend lines "golden_x: dont_care"
  lappend lines "coarse_cells: true"
  lappend lines "hints: [quoted [list [file dirname $golden]/stages]]"
} else {
  lappend lines "registers: paired"
}

# Three clocks, so crossings and glitches are left to the crossing check
lappend lines "clock: \[clk_core, clk_axi, clk_panel\]"
lappend lines "control_rule: off"

# Functional mode only
lappend lines "constants: {scan_en: 0, test_mode: 0}"

lappend lines "budget_wall_s: 3600"
lappend lines "threads: 4"
lappend lines "report_json: report.json"
lappend lines "log_file: eqcheck.log"

set file [open $job w]
puts $file [join $lines "\n"]
close $file
puts "eqcheck_job: wrote $job ($kind)"
