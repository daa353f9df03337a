# Routing settings of the two-slice block

# Route signals and clocks on Metal2 to Metal5, so that Metal1 serves only the cells' pins
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Leave room on the lower layers for the cells' and macros' pins: 35% of Metal2, a quarter of
# Metal3 and 5% above. The banks stand turned, so every bank port sends its wires along a
# channel on Metal2 and Metal4, and the four-slice block's reserve of half of Metal2 left
# those channels a third over their capacity at global routing.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

# Route on where global routing leaves gcell edges over their capacity. At 64% utilization
# the band and the middle channel stay over in the first full pass, which goes on to detailed
# routing to measure the rest of the flow.
set global_route_options -allow_congestion
