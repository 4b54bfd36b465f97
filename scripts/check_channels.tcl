source $::env(SCRIPT_DIR)/open.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITIONS
set partition_masters {}
foreach lef $::env(BLOCK_LEFS) {
  lappend partition_masters [file rootname [file tail $lef]]
}
set boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $partition_masters } {
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if { [llength $boxes] < 2 } {
  utl::error FLW 64 "[llength $boxes] partitions in $::env(DATABASE)"
}

# CHANNELS
# Each partition's channel on a side is the gap to the nearest partition that
# faces it there.
set failures 0
foreach a $boxes {
  lassign $a name ax0 ay0 ax1 ay1
  set nearest [dict create]
  foreach b $boxes {
    lassign $b other bx0 by0 bx1 by1
    if { $other == $name } {
      continue
    }
    if { $bx0 < $ax1 && $bx1 > $ax0 } {
      set side [expr { $by0 >= $ay1 ? "north" : "south" }]
      set gap [expr { max($by0 - $ay1, $ay0 - $by1) }]
    } elseif { $by0 < $ay1 && $by1 > $ay0 } {
      set side [expr { $bx0 >= $ax1 ? "east" : "west" }]
      set gap [expr { max($bx0 - $ax1, $ax0 - $bx1) }]
    } else {
      continue
    }
    if { ![dict exists $nearest $side] || $gap < [lindex [dict get $nearest $side] 1] } {
      dict set nearest $side [list $other $gap]
    }
  }
  if { [dict size $nearest] == 0 } {
    puts "FAIL channel:$name no neighbouring partition"
    incr failures
  }
  dict for {side neighbour} $nearest {
    set gap [expr { [lindex $neighbour 1] / double($dbu) }]
    set line [format "channel:%s:%s %.2f um to %s, limit 12 um" $name $side $gap [lindex $neighbour 0]]
    if { $gap >= 0.0 && $gap <= 12.0 } {
      puts "PASS $line"
    } else {
      puts "FAIL $line"
      incr failures
    }
  }
}
if { $failures > 0 } {
  utl::error FLW 65 "$failures partition channels off the limit"
}
