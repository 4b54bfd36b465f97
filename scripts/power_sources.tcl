read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr { [$die yMax] / double($dbu) }]

# STRAPS
proc strap_centers { net_name } {
  global block dbu
  set centers {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "M9" } {
        continue
      }
      set center [format %.2f [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]]
      if { [lsearch -exact $centers $center] < 0 } {
        lappend centers $center
      }
    }
  }
  return [lsort -real $centers]
}

set vss_straps [strap_centers VSS]
set vdd_straps [strap_centers VDD]
set pitch [expr { 2 * ([lindex $vss_straps 1] - [lindex $vss_straps 0]) }]

# BUMPS
# Every other M9 strap of a net carries a column of bumps, the two rails offset
# by half the bump pitch in both directions.
set first_row 12.6
set out [open $::env(OUTPUT) w]
puts $out "\[power\]"
foreach {net straps row_offset column_first} [list VDD $vdd_straps 0 1 VSS $vss_straps 0.5 0] {
  set points {}
  for { set row [expr { $first_row + $row_offset * $pitch }] } { $row + 6 < $die_height } \
      { set row [expr { $row + $pitch }] } {
    for { set index $column_first } { $index < [llength $straps] } { incr index 2 } {
      foreach step {-6 0 6} {
        lappend points [format {["M9", %.2f, %.2f]} [lindex $straps $index] [expr { $row + $step }]]
      }
    }
  }
  puts $out "sources.$net = \["
  for { set i 0 } { $i < [llength $points] } { incr i 5 } {
    set line "  [join [lrange $points $i [expr { $i + 4 }]] {, }]"
    if { $i + 5 < [llength $points] } {
      append line ","
    }
    puts $out $line
  }
  puts $out "\]"
}
close $out
