# Routing settings of the four-slice block

# Route signals and clocks on Metal2 to Metal5, so that Metal1 serves only the cells' pins
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Leave room on the lower layers for the cells' and macros' pins: half of Metal2, 35% of
# Metal3 and a tenth above. At 64% utilization the band needs the rest; detailed routing
# stays clean and takes under a minute. With 40% of Metal3 held back, single horizontal
# edges at the macro corners beside the directory and bank6 stayed one track over.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10

# Stop where global routing leaves a gcell edge over its adjusted capacity
set global_route_options {}
