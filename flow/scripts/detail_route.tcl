source $::env(SCRIPT_DIR)/open.tcl
set ::clock_tree_built 1
open_stage global_route.odb
set_propagated_clock [all_clocks]

if { ![grt::have_routes] } {
  utl::error FLW 50 "global_route.odb holds no global routes"
}

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
# A route that is still converging goes on to ten passes. One that has not
# fallen well below a thousand markers by the fourth pass is stopped and read.
set route_options [list -output_drc $::env(REPORT_DIR)/route_drc.rpt \
  -droute_end_iter 10 -drc_report_iter_step 1 -verbose 1]
detailed_route {*}$route_options

# ANTENNAS
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_options
  incr rounds
}
check_antennas -report_file $::env(REPORT_DIR)/route_antennas.rpt

if { ![design_is_routed] } {
  utl::error FLW 51 "unrouted nets after detailed route"
}
write_stage route.odb
