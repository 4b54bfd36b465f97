source $::env(SCRIPT_DIR)/open.tcl
open_stage floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]

# Origins snap to 0.432 um across and 4.32 um up, where the site, the row
# pairs and the M4 and M5 tracks of both levels coincide, so pins stay on track.
proc place_fixed { inst x y } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr { round($x / 0.432) * 0.432 }]
  set y [expr { round($y / 4.32) * 4.32 }]
  $inst setOrient R0
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
}

proc size { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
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
set column [expr { 4 * $partition_height + 3 * $::env(PARTITION_CHANNEL) }]
set y [expr { ($core_bottom + $core_top + $column) / 2.0 }]
set x [expr { $::env(PARTITION_WEST_GAP) }]
for { set port 0 } { $port < 4 } { incr port } {
  set y [expr { $y - $partition_height }]
  place_fixed [find_macro u_port$port] $x $y
  set y [expr { $y - $::env(PARTITION_CHANNEL) }]
}
set partition_right [expr { [[[find_macro u_port0] getBBox] xMax] / double($dbu) }]

# DATA MACROS
# One column in bit order, u_data0 north, pins on the west edge facing the
# write mux.
set data [find_macro u_data0/*]
lassign [size $data] macro_width macro_height
set data_x [expr { $partition_right + $::env(MUX_CHANNEL) }]
set y [expr { ($core_bottom + $core_top + 8 * $macro_height) / 2.0 }]
for { set slice 0 } { $slice < 8 } { incr slice } {
  set y [expr { $y - $macro_height }]
  place_fixed [find_macro u_data$slice/*] $data_x $y
}

# ENTRY MACROS
set meta_x [expr { $data_x + $macro_width + $::env(META_GAP) }]
set y [expr { ($core_bottom + $core_top) / 2.0 }]
place_fixed [find_macro u_meta_addr/*] $meta_x $y
place_fixed [find_macro u_meta_be/*] $meta_x [expr { $y - $macro_height - 4.32 }]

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

set violations [check_placement -verbose]
if { $violations > 0 } {
  utl::error FLW 52 "$violations macro placement violations"
}

write_stage macros.odb
