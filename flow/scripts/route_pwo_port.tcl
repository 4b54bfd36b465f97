# LAYER CAPACITY
# M4 and M5 carry no cell pins inside the core, so they keep more of their
# tracks than M2 and M3, which give way to pin access.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
