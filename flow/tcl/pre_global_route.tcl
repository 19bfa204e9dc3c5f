# With the platform's flat 0.25, M2 and M3 carried 37% and 40% of their
# tracks and M6 3%, and the router's first pass left 27,626 violations, most
# of them at the crowded lower layers. These push the long wires up.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M6 0.15
