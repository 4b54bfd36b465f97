source $::env(SCRIPT_DIR)/open.tcl

# The abstract's timing arcs must not count the clock ports' driving cell,
# which the top adds again, so set_driving_cell skips clock sources here.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_name $source]
    }
  }
  set ports {}
  foreach port [lindex $args end] {
    if { [lsearch -exact $clock_ports [get_name $port]] < 0 } {
      lappend ports $port
    }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}

read_db $::env(LEVEL_DIR)/final.odb
source $::env(SET_RC_TCL)
read_spef $::env(LEVEL_DIR)/final.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(LEVEL_DIR)/views
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW) \
  $::env(LEVEL_DIR)/views/$::env(DESIGN_NAME)_$::env(VIEW).lib
if { $::env(VIEW) == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(LEVEL_DIR)/views/$::env(DESIGN_NAME).lef
}
