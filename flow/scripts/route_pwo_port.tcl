# LAYER CAPACITY
# M4 and M5 carry no cell pins inside the core, so they keep more of their
# tracks than M2 and M3, which give way to pin access.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15

# CLOCK NET SPACING
# The tree gives double spacing to the net behind every clock gate and to its
# subtree's root, 252 nets in all, most of them short nets in the queue and
# tracker bands. The router dropped the rule from one of them a round and still
# overflowed there after three rounds, so only the trunks from the clock ports
# keep it.
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" && [string first / [$net getName]] >= 0 } {
    $net setNonDefaultRule NULL
  }
}
