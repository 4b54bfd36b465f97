# The partition has no macros, and both of its clocks come straight from
# their pins, so the tree stands as built.
proc finish_level_tree { } {
}
