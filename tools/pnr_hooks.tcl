# Place-and-route options beyond OpenROAD's

# Bound the clock tree's skew, which the tree builder would otherwise spend on timing, at
# half of the 0.6 ns that the top level allows, so that routing has room
lappend clock_tree_options -max_skew 0.3
