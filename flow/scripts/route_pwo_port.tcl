# LAYER CAPACITY
# The partition's wiring runs east to west, and with every layer derated by a
# quarter global routing overflowed on M2 and M4 while M3 and M5 stayed under
# half used. M4 has no cell pins inside the core, so it keeps its whole
# capacity, and M2 keeps a fifth back for pin access.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M4 0.0
