source $::env(SCRIPT_DIR)/open.tcl
open_stage placed.odb

set block [ord::get_db_block]
set resolution [expr { [ord::dbu_to_microns [[$block getBBox] getDY]] / 800.0 }]
set pictures $::env(LEVEL_DIR)/pictures
file mkdir $pictures

# PLACEMENT
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution $resolution $pictures/placed.png

# CONGESTION
# Global routing here is only for the map, and the database is not written.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $::env(REPORT_DIR)/congestion.rpt \
  -verbose
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -resolution $resolution $pictures/congestion.png
