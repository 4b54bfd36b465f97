# The partition is a black box here, and OpenROAD's netlist reader takes no
# parameters on a black-box instance, so they are dropped.
setparam -unset QUEUE_DEPTH -unset BEAT_WIDTH -unset YIELD_CYCLES honiara_pwo/t:pwo_port
