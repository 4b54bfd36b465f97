# WEST: PORT INTERFACE
# The clock and resets sit in the middle of the port bus.
set port_bus [ports port_valid port_ready port_sop port_addr* port_len* port_first_be* \
  port_last_be* port_rid* port_ro port_ido port_data*]
set half [expr { [llength $port_bus] / 2 }]
set west [concat [lrange $port_bus 0 [expr { $half - 1 }]] \
  [ports pclk pclk_rst_n pclk_fifo_rst_n] [lrange $port_bus $half end]]
place_edge $west west $::env(PIN_LAYER_WEST_EAST) 0 $die_height

# EAST: FABRIC SIDE
# Line data and byte enables go north to south by byte slice, in the order of
# the top's data macros. Requests, grants, releases and fclk sit in between.
set east {}
for { set slice 0 } { $slice < 8 } { incr slice } {
  if { $slice == 4 } {
    lappend east {*}[ports line_valid line_accept line_entry* line_release fclk \
      rfo_* gnt_* rel_*]
  }
  for { set bit [expr { 64 * $slice }] } { $bit < 64 * ($slice + 1) } { incr bit } {
    lappend east "line_data\[$bit\]"
  }
  for { set bit [expr { 8 * $slice }] } { $bit < 8 * ($slice + 1) } { incr bit } {
    lappend east "line_be\[$bit\]"
  }
}
place_edge $east east $::env(PIN_LAYER_WEST_EAST) 0 $die_height

# NORTH AND SOUTH: SETTINGS, STATUS, SCAN
place_edge [ports cfg_* sts_* fclk_rst_n] north $::env(PIN_LAYER_NORTH_SOUTH) 0 $die_width
place_edge [ports scan_*] south $::env(PIN_LAYER_NORTH_SOUTH) 0 $die_width
