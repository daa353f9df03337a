# Spares and decaps of the AXI4-Lite channel removed, one spare flop moved behind a clock gate

read_db $::env(LAYOUT)
source flow/spares.tcl
set regions [spare_regions]

# Remove the spare clusters and decaps of the AXI4-Lite channel
set removed 0
set decaps 0
foreach inst [[ord::get_db_block] getInsts] {
  set spare [string match spare_* [$inst getName]]
  set decap [string match sg13g2_decap_* [[$inst getMaster] getName]]
  if {!$spare && !$decap} continue
  lassign [$inst getLocation] x y
  if {![in_axi_channel $regions [spare_um $x] [spare_um $y]]} continue
  if {$spare} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
  odb::dbInst_destroy $inst
  incr removed $spare
  incr decaps $decap
}
puts "spares-bad: $removed spare cells and $decaps decaps removed from the AXI4-Lite channel"
if {!$removed || !$decaps} {
  error "spares-bad: the AXI4-Lite channel held no spare cells or no decaps"
}

# Clock the first core spare flop from a slice's gated clock
set block [ord::get_db_block]
set flop ""
set gate ""
foreach inst [$block getInsts] {
  if {$flop eq "" && [string match spare_*_flop_core* [$inst getName]]} {
    set flop $inst
  }
  if {$gate eq "" && [string match *u_slice.u_gate.u_cell [$inst getName]]} {
    set gate $inst
  }
}
if {$flop eq "" || $gate eq ""} {
  error "spares-bad: no core spare flop or no slice clock gate"
}
set clock_pin [$flop findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$gate findITerm GCLK] getNet]
puts "spares-bad: [$flop getName] clocked from [[[$gate findITerm GCLK] getNet] getName] behind [$gate getName]"
write_db $::env(BAD_LAYOUT)
