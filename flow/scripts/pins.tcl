source $::env(SCRIPT_DIR)/open.tcl
open_stage $::env(PINS_INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die xMax] / double($dbu) }]
set die_height [expr { [$die yMax] / double($dbu) }]
set placed {}

# Ports matching each pattern in turn, buses in ascending bit order.
proc ports { args } {
  global placed
  set names {}
  foreach pattern $args {
    set matches {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if { [string match $pattern $name] && [lsearch -exact $placed $name] < 0
           && [lsearch -exact $names $name] < 0 } {
        regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base bit
        lappend matches [list $base [expr { $bit == "" ? -1 : $bit }] $name]
      }
    }
    foreach match [lsort -index 1 -integer [lsort -index 0 $matches]] {
      lappend names [lindex $match 2]
    }
  }
  return $names
}

# Spreads pins evenly over one stretch of an edge, on the layer's tracks.
# West and east run north to south, north and south west to east.
proc place_edge { names edge layer from to } {
  global placed die_width die_height
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set pitch 0.048
  set offset 0.012
  if { $edge == "west" || $edge == "east" } {
    set names [lreverse $names]
  }
  set first [expr { int(ceil(($from - $offset) / $pitch)) + 1 }]
  set last [expr { int(floor(($to - $offset) / $pitch)) - 1 }]
  set tracks [expr { $last - $first + 1 }]
  if { $tracks < $count } {
    utl::error FLW 10 "$count pins do not fit in $tracks tracks of $layer on the $edge edge"
  }
  set step [expr { double($tracks) / $count }]
  for { set i 0 } { $i < $count } { incr i } {
    set track [expr { $first + int(floor(($i + 0.5) * $step)) }]
    set position [expr { $offset + $track * $pitch }]
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
      north { set location [list $position $die_height] }
      south { set location [list $position 0] }
    }
    if { $edge == "west" || $edge == "east" } {
      set size {0.192 0.024}
    } else {
      set size {0.024 0.192}
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    lappend placed [lindex $names $i]
  }
}

source $::env(SCRIPT_DIR)/pins_$::env(DESIGN_NAME).tcl

# CHECK
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [lsearch -exact $placed [$bterm getName]] < 0 } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 11 "[llength $unplaced] ports have no place: [lrange $unplaced 0 20]"
}

set report [open $::env(REPORT_DIR)/pins.rpt w]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $report [format "%-28s %s %8.3f %8.3f" [$bterm getName] \
      [[lindex [[lindex [$bpin getBoxes] 0] getTechLayer] 0] getName] \
      [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
      [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
  }
}
close $report

write_stage pins.odb
