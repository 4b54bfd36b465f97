# WEST: ROOT PORTS
# Each port's pins stand beside its partition, in the partition's own order.
for { set port 0 } { $port < 4 } { incr port } {
  set box [[$block findInst u_port$port] getBBox]
  set bus [ports port${port}_valid port${port}_ready port${port}_sop port${port}_addr* \
    port${port}_len* port${port}_first_be* port${port}_last_be* port${port}_rid* \
    port${port}_ro port${port}_ido port${port}_data*]
  set half [expr { [llength $bus] / 2 }]
  set west [concat [lrange $bus 0 [expr { $half - 1 }]] [ports pclk$port pclk${port}_rst_n] \
    [lrange $bus $half end]]
  place_edge $west west $::env(PIN_LAYER_WEST_EAST) \
    [expr { [$box yMin] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]
}

# EAST: FABRIC
# Write data and byte enables go north to south by byte slice, beside the data
# macro that holds the slice. Requests, grants and fclk sit in the middle.
set top_macro [[$block findInst u_data0/u_macro] getBBox]
set bottom_macro [[$block findInst u_data7/u_macro] getBBox]
set east {}
for { set slice 0 } { $slice < 8 } { incr slice } {
  if { $slice == 4 } {
    lappend east {*}[ports fab_wr_valid fab_wr_ready fab_wr_addr* fab_wr_rid* fab_wr_ro \
      fab_wr_ido fclk fab_req_* fab_gnt_*]
  }
  for { set bit [expr { 64 * $slice }] } { $bit < 64 * ($slice + 1) } { incr bit } {
    lappend east "fab_wr_data\[$bit\]"
  }
  for { set bit [expr { 8 * $slice }] } { $bit < 8 * ($slice + 1) } { incr bit } {
    lappend east "fab_wr_be\[$bit\]"
  }
}
place_edge $east east $::env(PIN_LAYER_WEST_EAST) \
  [expr { [$bottom_macro yMin] / double($dbu) }] [expr { [$top_macro yMax] / double($dbu) }]

# SOUTH: CONFIGURATION, RESETS, SCAN
place_edge [ports axil_* cfg_rst_n fclk_rst_n scan_*] south $::env(PIN_LAYER_NORTH_SOUTH) \
  0 $die_width
