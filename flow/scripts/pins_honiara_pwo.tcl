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

# PARTITION SCAN PINS
# A partition's scan pins lie along its south edge, east end fclk. On the
# top's south edge, east of the partitions, u_port0's scan_out[7] crossed
# the die: 431 ps of partition arc and 190 ps of the top's buffers and wire
# missed the output budget in func by 61.4 ps (runs/rebuild_new_machine.rst).
# u_port0 to u_port2 take theirs on the west edge, in the channel below the
# partition, the partition's westmost pin northmost so that the wires turn
# without crossing. u_port3 takes its own on the south edge below each pin.
set channel $::env(PARTITION_CHANNEL)
for { set port 0 } { $port < 4 } { incr port } {
  set inst [$block findInst u_port$port]
  set pins {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if { [regexp {^scan_(in|out)\[(\d+)\]$} $name -> kind bit] } {
      lassign [$iterm getAvgXY] found x y
      lappend pins [list [expr { $x / double($dbu) }] scan_$kind\[[expr { 8 * $port + $bit }]\]]
    }
  }
  set pins [lsort -real -index 0 $pins]
  if { [llength $pins] != 16 } {
    utl::error FLW 126 "u_port$port has [llength $pins] scan pins, not 16"
  }
  if { $port < 3 } {
    set south [expr { [[$inst getBBox] yMin] / double($dbu) }]
    set names {}
    foreach pin $pins {
      lappend names [lindex $pin 1]
    }
    place_edge $names west $::env(PIN_LAYER_WEST_EAST) [expr { $south - $channel + 1 }] [expr { $south - 1 }]
  } else {
    foreach pin $pins {
      lassign $pin x name
      place_edge [list $name] south $::env(PIN_LAYER_NORTH_SOUTH) [expr { $x - 0.2 }] [expr { $x + 0.2 }]
    }
  }
}

# SOUTH: CONFIGURATION, RESETS, THE TOP'S SCAN
# East of the partitions, below the logic that takes them.
set partition_east [expr { [[[$block findInst u_port3] getBBox] xMax] / double($dbu) }]
place_edge [ports axil_* cfg_rst_n fclk_rst_n scan_*] south $::env(PIN_LAYER_NORTH_SOUTH) \
  [expr { $partition_east + 1 }] $die_width
