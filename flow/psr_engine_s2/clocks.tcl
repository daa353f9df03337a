# Clock tree of the two-slice block

# Leaves of at most 8 sinks for the kit's fanout limit, which binds clock nets too
set clock_tree_options {-sink_clustering_size 8 -sink_clustering_max_diameter 80}
