source $::env(SCRIPT_DIR)/open.tcl
open_stage global_place.odb

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,buffer"

# LEGALIZATION
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
set violations [check_placement -verbose -report_file_name $::env(REPORT_DIR)/placement.rpt]
if { $violations > 0 } {
  utl::error FLW 30 "$violations placement violations"
}
estimate_parasitics -placement

source $::env(SCRIPT_DIR)/timing.tcl
report_stage_timing placed

write_stage placed.odb
write_verilog $::env(LEVEL_DIR)/placed.v
