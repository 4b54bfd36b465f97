# BLOCK_LIBS names a block's slow view, so the fast corner reads its fast one.
if { [info exists ::env(BLOCK_LIBS)] && $::env(CORNER) == "BC" } {
  set ::env(BLOCK_LIBS) [string map {_slow.lib _fast.lib} $::env(BLOCK_LIBS)]
}
source $::env(SCRIPT_DIR)/open.tcl
source $::env(SCRIPT_DIR)/timing.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area { master } {
  global dbu
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# HOLD-FIX CELLS
# Counted by the rule of the stage reports.
set cell_area 0.0
set hold_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
    continue
  }
  set cell_area [expr { $cell_area + [area $master] }]
  if { [hold_fix_cell $inst] } {
    lappend hold_cells [$inst getName]
  }
}

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if { [info exists ::env(SPEF)] && [file exists $::env(SPEF)] } {
  read_spef $::env(SPEF)
  set parasitics extracted
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
  set parasitics estimated
}

# CHAINS
# Hold cells that drive each other form one chain. A chain needs as many of
# its cells, at their mean delay, as make up the delay by which its worst hold
# path would fail without it in this mode and corner.
set chain_of [dict create]
set chains [dict create]
foreach name $hold_cells {
  set head $name
  while { 1 } {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $head/A]] -filter "direction == output"]
    if { [llength $driver] == 0 } {
      break
    }
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if { ![hold_fix_cell $driver_inst] } {
      break
    }
    set head [$driver_inst getName]
  }
  dict lappend chains $head $name
}
set total_area 0.0
set needed_cells 0
set needed_area 0.0
dict for {head members} $chains {
  set delay 0.0
  set slack 1e30
  set member_area 0.0
  foreach name $members {
    set output [get_pins $name/Y]
    set arrival_out [get_property $output arrival_min_rise]
    set arrival_in [get_property [get_pins $name/A] arrival_min_rise]
    if { abs($arrival_out) < 1e20 && abs($arrival_in) < 1e20 } {
      set delay [expr { $delay + $arrival_out - $arrival_in }]
    }
    set member_slack [get_property $output slack_min]
    if { abs($member_slack) < 1e20 && $member_slack < $slack } {
      set slack $member_slack
    }
    set member_area [expr { $member_area + [area [[$block findInst $name] getMaster]] }]
  }
  set total_area [expr { $total_area + $member_area }]
  set count [llength $members]
  if { $slack > 1e29 || $delay <= 0.0 } {
    continue
  }
  set shortfall [expr { $delay - $slack }]
  if { $shortfall > 0.0 } {
    set needed [expr { min($count, int(ceil($shortfall / ($delay / $count)))) }]
    incr needed_cells $needed
    set needed_area [expr { $needed_area + $member_area * $needed / $count }]
  }
}

# ROW
set report [open $::env(REPORT_DIR)/hold_fix_$::env(MODE)_$::env(CORNER).rpt w]
puts $report [format "%s %s %s %d %.2f %d %.2f %.2f %s %s" $::env(DESIGN_NAME) $::env(MODE) $::env(CORNER) \
  [llength $hold_cells] $total_area $needed_cells $needed_area $cell_area [file tail $::env(DATABASE)] $parasitics]
close $report
