source $::env(SCRIPT_DIR)/open.tcl
open_stage global_place.odb

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# SCAN CHAINS
source $::env(SCRIPT_DIR)/scan_stitch.tcl
estimate_parasitics -placement

# REPAIR
# repair_design leaves a net under case analysis alone, which would leave
# scan_en driving every scan flop unbuffered, so the case is lifted for it.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# OpenSTA's required-time search aborts in repair_timing where a clock is also
# data (the divider register that drives cfg_clk and axil_phase), so those
# ports are cut for the repair alone and timed again in the report below.
if { [info exists ::env(REPAIR_SKIP_PORTS)] } {
  set_false_path -to [get_ports $::env(REPAIR_SKIP_PORTS)]
}
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,buffer"
if { [info exists ::env(REPAIR_SKIP_PORTS)] } {
  unset_path_exceptions -to [get_ports $::env(REPAIR_SKIP_PORTS)]
}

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
