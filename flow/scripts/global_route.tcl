source $::env(SCRIPT_DIR)/open.tcl
set ::clock_tree_built 1
open_stage cts.odb
set_propagated_clock [all_clocks]

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
source $::env(SCRIPT_DIR)/route_$::env(DESIGN_NAME).tcl
pin_access

# The first route keeps going for 30 passes and may end with overflow. The
# incremental routes after repair allow none, so any overflow left stops the
# stage before detailed routing. On the partition 10 passes left 11 overflows
# and 30 cleared them with the clock nets' spacing kept.
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing

source $::env(SCRIPT_DIR)/timing.tcl
report_stage_timing global_route_before_repair

# REPAIR
# Each repair moves cells, so only the nets that legalization touched are
# routed again.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_repair_design.rpt
estimate_parasitics -global_routing

if { [info exists ::env(REPAIR_SKIP_PORTS)] } {
  set_false_path -to [get_ports $::env(REPAIR_SKIP_PORTS)]
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp \
  -sequence "unbuffer,sizeup,swap,buffer"
if { [info exists ::env(REPAIR_SKIP_PORTS)] } {
  unset_path_exceptions -to [get_ports $::env(REPAIR_SKIP_PORTS)]
}
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use $::env(HOLD_CELLS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_repair_timing.rpt

# FULL ROUTE AFTER REPAIR
# The incremental route gives every net of a moved cell a path through a grid
# that the first route filled, and some take long detours (a two-pin net of the
# queue's line compare went from 10.7 to 22.6 fF). The detailed route follows
# these guides, so the whole design is routed again.
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $::env(REPORT_DIR)/congestion_after_repair.rpt

# ANTENNAS
# The kit has no antenna rules and no diode cell (GRT-0246), and after
# repair_antennas the global routes were gone for the next parasitic estimate
# (EST-0005), so only the check runs.
set violations [check_placement -verbose -report_file_name $::env(REPORT_DIR)/global_route_placement.rpt]
if { $violations > 0 } {
  utl::error FLW 32 "$violations placement violations after global route repair"
}
check_antennas -report_file $::env(REPORT_DIR)/global_route_antennas.rpt
estimate_parasitics -global_routing

report_clock_tree global_route
report_stage_timing global_route

write_func_slacks $::env(LEVEL_DIR)/global_route_func_slacks.txt

write_stage global_route.odb
