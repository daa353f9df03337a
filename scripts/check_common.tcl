# Helpers of the layout checks

# Read a database, a DEF or a netlist named by LAYOUT
proc open_layout {} {
  set layout $::env(LAYOUT)
  if {![file exists $layout]} {
    error "no layout at $layout"
  }
  puts "check: reading $layout"
  switch -glob -- $layout {
    *.odb {
      read_db $layout
    }
    *.def {
      read_lef $::env(TECH_LEF)
      read_lef $::env(CELL_LEF)
      foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
      }
      read_def $layout
    }
    *.v {
      read_lef $::env(TECH_LEF)
      read_lef $::env(CELL_LEF)
      foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
      }
      read_verilog $layout
      link_design $::env(DESIGN)
    }
    default {
      error "a layout is an .odb, .def or .v file: $layout"
    }
  }
  return [ord::get_db_block]
}

proc um {value} {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# Count the failures, then end with the verdict
set failures 0
proc fail {text} {
  incr ::failures
  puts "check: FAIL $text"
}
proc pass {text} {
  puts "check: pass $text"
}
proc verdict {name} {
  if {$::failures} {
    puts "check: $name FAILED, $::failures failures"
    exit 1
  }
  puts "check: $name passed"
  exit 0
}

# Statements of one section of a DEF file, after the count that its header declares
proc def_section {def_file section check} {
  if {![file readable $def_file]} {
    fail "$check, no DEF at $def_file"
    verdict $check
  }
  puts "check: reading $def_file"
  set file [open $def_file r]
  set text [read $file]
  close $file
  if {![regexp -indices "\n$section\\s+(\\d+)\\s*;" $text header count_range] ||
      [set end [string first "\nEND $section" $text [lindex $header 1]]] < 0} {
    fail "$check, $def_file has no $section section"
    verdict $check
  }
  set expected [string range $text {*}$count_range]
  set statements [lrange [split [string range $text [lindex $header 1]+1 $end] ";"] 0 end-1]
  return [list $expected $statements]
}

# Cells by kind
proc is_scan_flop {inst} {
  string match sg13g2_sdfrbp* [[$inst getMaster] getName]
}
proc is_buffer {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# Port at the root of a clock or reset net, back through buffers and clock gates
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match sg13g2_*gcp_* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_buffer $driver]} {
      set net [[$driver getFirstInput] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Read the targets of the block that BLOCK_DIR, or else BLOCK, names
proc load_targets {} {
  set names {}
  if {[info exists ::env(BLOCK_DIR)] && $::env(BLOCK_DIR) ne ""} {
    lappend names [file tail [string trimright $::env(BLOCK_DIR) /]]
  }
  if {[info exists ::env(BLOCK)] && $::env(BLOCK) ne ""} {
    lappend names $::env(BLOCK)
  }
  set names [lsort -unique $names]
  if {[llength $names] != 1} {
    error "BLOCK_DIR and BLOCK name no block or two: '$names'"
  }
  set file scripts/targets/[lindex $names 0].tcl
  if {![file exists $file]} {
    error "no targets for [lindex $names 0] at $file"
  }
  uplevel #0 [list source $file]
  puts "check: targets of [lindex $names 0] from $file"
}
