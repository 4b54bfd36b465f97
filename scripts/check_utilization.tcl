source $::env(SCRIPT_DIR)/open.tcl

# TARGETS
# Starting utilization of each level, counted with hard blocks as content.
set targets [dict create pwo_port 56 honiara_pwo 52]
set target [dict get $targets $::env(DESIGN_NAME)]
set failures 0

proc utilization { block } {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
      continue
    }
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
  set core [$block getCoreArea]
  return [expr { 100.0 * $area * $dbu * $dbu / (double([$core dx]) * [$core dy]) }]
}

# FLOORPLAN
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_DATABASE)
set start [utilization [[$floorplan getChip] getBlock]]
if { abs($start - $target) <= 1.0 } {
  puts [format "PASS utilization:start %.1f %% at the floorplan, target %d %% within 1 point" $start $target]
} else {
  puts [format "FAIL utilization:start %.1f %% at the floorplan, target %d %% within 1 point" $start $target]
  incr failures
}

# LATEST DATABASE
read_db $::env(DATABASE)
puts [format "INFO utilization:now %.1f %% in %s" [utilization [ord::get_db_block]] [file tail $::env(DATABASE)]]

if { $failures > 0 } {
  utl::error FLW 61 "utilization off its starting target"
}
