source $::env(SCRIPT_DIR)/open.tcl
open_stage floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr { [$core xMax] / double($dbu) }]

# Positions are worked in database units on a 0.048 um grid, where the M4 and
# M5 tracks of both levels coincide, so the partitions' pins stay on track.
# The partition's height is a whole number of 0.27 um rows and no multiple of
# the grid, so each partition's origin is snapped up on its own. Off the grid,
# every second partition's west and east pins lay between tracks and had no
# access point (DRT-0073).
set grid 48
proc snap { value } {
  global grid
  return [expr { int(floor($value / double($grid))) * $grid }]
}

proc snap_up { value } {
  global grid
  return [expr { int(ceil($value / double($grid))) * $grid }]
}

proc place_fixed { inst x y } {
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

proc size { inst } {
  set master [$inst getMaster]
  return [list [$master getWidth] [$master getHeight]]
}

proc find_macro { pattern } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      return $inst
    }
  }
  utl::error FLW 50 "no macro matches $pattern"
}

# PARTITIONS
# One column on the west edge, u_port0 north, each behind its port pins.
set partition [find_macro u_port0]
lassign [size $partition] partition_width partition_height
set channel [expr { round($::env(PARTITION_CHANNEL) * $dbu) }]
set column [expr { 4 * $partition_height + 3 * $channel }]
set y [snap [expr { ([$core yMin] + [$core yMax] + $column) / 2 }]]
set x [snap [expr { $::env(PARTITION_WEST_GAP) * $dbu }]]
for { set port 0 } { $port < 4 } { incr port } {
  set y [snap_up [expr { $y - $partition_height }]]
  place_fixed [find_macro u_port$port] $x $y
  set y [expr { $y - $channel }]
}
set partition_right [[[find_macro u_port0] getBBox] xMax]

# DATA MACROS
# One column in bit order, u_data0 north, pins on the west edge facing the
# write mux.
set data [find_macro u_data0/*]
lassign [size $data] macro_width macro_height
set data_x [snap [expr { $partition_right + $::env(MUX_CHANNEL) * $dbu }]]
set y [snap [expr { ([$core yMin] + [$core yMax] + 8 * $macro_height) / 2 }]]
for { set slice 0 } { $slice < 8 } { incr slice } {
  set y [expr { $y - $macro_height }]
  place_fixed [find_macro u_data$slice/*] $data_x $y
}

# ENTRY MACROS
set meta_x [snap [expr { $data_x + $macro_width + $::env(META_GAP) * $dbu }]]
set y [snap [expr { ([$core yMin] + [$core yMax]) / 2 }]]
place_fixed [find_macro u_meta_addr/*] $meta_x $y
place_fixed [find_macro u_meta_be/*] $meta_x [expr { $y - $macro_height }]

# CHECKS
# A row beside a macro that is shorter than 14 um gets no tap.
set meta_right [expr { [[[find_macro u_meta_addr/*] getBBox] xMax] / double($dbu) }]
set east_strip [expr { $core_right - $meta_right }]
if { $east_strip < 14.0 && $east_strip > $::env(MACRO_HALO) } {
  utl::error FLW 51 [format "the strip east of the entry macros is %.1f um" $east_strip]
}
set report [open $::env(REPORT_DIR)/macros.rpt w]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts $report [format "%-24s %-20s %s %8.3f %8.3f %8.3f %8.3f" [$inst getName] \
      [[$inst getMaster] getName] [$inst getOrient] [expr { [$box xMin] / double($dbu) }] \
      [expr { [$box yMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }] \
      [expr { [$box yMax] / double($dbu) }]]
  }
}
puts $report [format "east strip %.1f um" $east_strip]
close $report

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach first $macros {
  set a [$first getBBox]
  if { [$a xMin] < [$core xMin] || [$a yMin] < [$core yMin] ||
       [$a xMax] > [$core xMax] || [$a yMax] > [$core yMax] } {
    utl::error FLW 52 "[$first getName] lies outside the core"
  }
  foreach second $macros {
    set b [$second getBBox]
    if { $first != $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
         [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      utl::error FLW 53 "[$first getName] overlaps [$second getName]"
    }
  }
}

write_stage macros.odb
