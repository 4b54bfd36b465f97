source $::env(SCRIPT_DIR)/open.tcl
read_db $::env(LEVEL_DIR)/$::env(DATABASE)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set routed [grt::have_routes]
if { $routed } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# SHIFT MODE
# Sign-off times shift with every domain on scan_clk and scan_en free, so chain
# hops and the paths between the fclk and pclk trees have hold checks that the
# functional SDC does not show.
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

source $::env(SCRIPT_DIR)/timing.tcl
report_stage_timing [file rootname $::env(DATABASE)]_shift_before_repair

# REPAIR
if { $routed } {
  global_route -start_incremental
}
# The top's axil_phase delay cells are set by its tree script inside the
# port's functional window, so shift repair leaves the port alone, as setup
# repair does.
if { [info exists ::env(REPAIR_SKIP_PORTS)] } {
  set_false_path -hold -to [get_ports $::env(REPAIR_SKIP_PORTS)]
}
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use $::env(HOLD_CELLS)
if { [info exists ::env(REPAIR_SKIP_PORTS)] } {
  unset_path_exceptions -hold -to [get_ports $::env(REPAIR_SKIP_PORTS)]
}
detailed_placement
if { $routed } {
  global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_shift_hold.rpt
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set violations [check_placement -verbose -report_file_name $::env(REPORT_DIR)/shift_placement.rpt]
if { $violations > 0 } {
  utl::error FLW 34 "$violations placement violations after shift hold repair"
}

report_clock_tree [file rootname $::env(DATABASE)]_shift
report_stage_timing [file rootname $::env(DATABASE)]_shift

write_stage $::env(DATABASE)
