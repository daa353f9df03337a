# Spare clusters of bank6's channel removed

read_db $::env(LAYOUT)
source flow/spares.tcl
set regions [spare_regions]
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {[in_axi_channel $regions [spare_um $x] [spare_um $y]]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "spares-bad: $removed spare cells removed from bank6's channel"
write_db $::env(BAD_LAYOUT)
