# Place-and-route options beyond OpenROAD's

# Bound the clock tree's skew, which the tree builder would otherwise spend on timing, at
# half of the 0.6 ns that the top level allows, so that routing has room
lappend clock_tree_options -max_skew 0.3

# Aim the trees at 0.17 ns of slew: the SDCs' clock-path limit of 0.20 ns, less the 12% more
# capacitance of the slow corner than of the tree's own estimate (0.20 / 1.12 = 0.179), less
# a few picoseconds for the tree's estimate against extraction. Aimed at 0.20 ns, the tree
# met the limit on nominal wires (0.192 ns) and missed it by 16 ps on the slow corner's.
lappend clock_tree_options -max_slew 0.17

# Keep the extraction of a layout with router shorts where the block's settings ask for it
if {$extract_with_faults} {
  set extraction_options -allow_connection_faults
}
