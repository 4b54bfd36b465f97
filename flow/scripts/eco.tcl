source $::env(SCRIPT_DIR)/open.tcl
source $::env(SCRIPT_DIR)/timing.tcl

set input $::env(ECO_INPUT)
set mode $::env(ECO_MODE)
set sdc_file [dict get [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $mode]
set repair [info exists ::env(ECO_OUTPUT)]

# A func repair with ECO_ROUTE 0 leaves its nets to the shift session's route,
# so that the router runs once per level. Its first two passes visit the whole
# die however few nets changed.
set route_changes [expr { ![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE) }]
read_db $::env(LEVEL_DIR)/$input
source $::env(SET_RC_TCL)
set block [ord::get_db_block]

# NET NAMES
# A net that shares its name with a cell, as insert_buffer leaves them, is
# renamed here as in final.tcl, because the SPEF reader takes its nodes for
# the cell's pins.
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] != "NULL" } {
    $net rename [$net getName]_net
  }
}

# Worst slack, total slack and failing endpoints per corner, and the slew and
# capacitance misses, one line per corner in eco.rpt. The constraints set no
# fanout limit, and OpenSTA's fanout count crashes without one.
proc report_corners { tag } {
  set file_name $::env(REPORT_DIR)/eco.rpt
  if { ![file exists $file_name] } {
    set report [open $file_name w]
    puts $report [format "%-26s %-5s %-6s %9s %10s %6s %9s %10s %6s %6s %6s" database mode corner \
      "setup" "TNS" ends "hold" "TNS" ends slew cap]
  } else {
    set report [open $file_name a]
  }
  foreach corner $::env(TIMING_CORNERS) {
    set figures {}
    foreach delay {max min} {
      set worst 0.0
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 200000 \
                      -endpoint_path_count 1 -slack_max 0.0] {
        if { [get_property $path endpoint_clock] == "NULL" } {
          continue
        }
        set slack [get_property $path slack]
        set worst [expr { min($worst, $slack) }]
        set total [expr { $total + $slack }]
        incr failing
      }
      lappend figures $worst $total $failing
    }
    puts $report [format "%-26s %-5s %-6s %9.1f %10.1f %6d %9.1f %10.1f %6d %6d %6d" $tag $::env(ECO_MODE) \
      $corner {*}$figures [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  }
  close $report
}

proc report_timing_at { database } {
  set tag eco_$::env(ECO_MODE)_on_[file rootname $database]
  report_stage_timing $tag
  report_clock_tree $tag
  report_corners [file rootname $database]
}

# Cells by name with master and location, and nets by name with their pins,
# to find what the repair touched.
proc snapshot { } {
  set cells [dict create]
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isFiller] } {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

proc destroy_wire { net } {
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

# PARASITICS
# Extraction rewrites the wires that it reads and drops the router's patches,
# so a session that writes a database reads the SPEF that an earlier session
# extracted from it.
set spef $::env(LEVEL_DIR)/[file rootname $input].spef
if { ![file exists $spef] } {
  if { $repair } {
    utl::error FLW 110 "[file tail $spef] is missing, so $input has not been extracted"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
foreach corner $::env(TIMING_CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# FUNCTIONAL MARGINS
# A func session writes each endpoint's func setup slack for the shift
# session (see timing.tcl), after its repair where it makes one.
set write_slacks [info exists ::env(ECO_FUNC_SLACKS)]
if { $write_slacks && !$repair } {
  write_func_slacks $::env(ECO_FUNC_SLACKS)
  exit
}

report_timing_at $input
if { !$repair } {
  exit
}

# FAILURES
# The skipped ports are cut as in the other stages (see detail_place.tcl),
# for the count and the repair alike.
if { [info exists ::env(REPAIR_SKIP_PORTS)] } {
  set_false_path -to [get_ports $::env(REPAIR_SKIP_PORTS)]
}
set failures [expr { [sta::endpoint_violation_count max] + [sta::endpoint_violation_count min] \
  + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
utl::info FLW 111 "$failures failing endpoints and pins in $mode before the repair"

set output $::env(ECO_OUTPUT)
set changes [open $::env(REPORT_DIR)/eco_$mode.changes.rpt w]
if { $failures == 0 && !$route_changes } {
  puts $changes "no failing endpoint or pin in $mode, database unchanged"
  close $changes
  if { $write_slacks } {
    write_func_slacks $::env(ECO_FUNC_SLACKS)
  }
  write_stage $output
  file copy -force $spef $::env(LEVEL_DIR)/[file rootname $output].spef
  exit
}

# REPAIR
# Unchanged nets keep their extracted parasitics. In func the nets that the
# repair creates or changes are estimated from their global routes. The
# guides that the func session leaves can miss pins of the nets that it
# changed, which stopped the shift session in RSZ-0074, so shift estimates
# its changes from placement. Its repair is mostly hold cells on short nets.
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
source $::env(SCRIPT_DIR)/route_$::env(DESIGN_NAME).tcl
if { ![grt::have_routes] } {
  utl::error FLW 112 "$input holds no global routes"
}

# On the top of 2ca58f4 the routed database's global routes missed a pin of one
# net (u_release/_0044_), and the func repair stopped on RSZ-0074 when it built
# that net's tree from them. The Makefile then runs the func session again
# with ECO_FUNC_FROM_PLACEMENT, which estimates its changes as shift does.
set from_placement [expr { $mode != "func" || [info exists ::env(ECO_FUNC_FROM_PLACEMENT)] }]
if { $from_placement } {
  est::set_parasitics_src placement
} else {
  est::set_parasitics_src detailed_routing
}
remove_fillers

# With estimates from placement the repair routes nothing, so the incremental
# global route starts ahead of it and takes in the nets that it makes. A hold
# cell that legalization did not move otherwise got no guide, and the router
# left its output net open (net5533 of the partition, found by sign-off's LVS).
if { $from_placement } {
  global_route -start_incremental
}

lassign [snapshot] cells_before nets_before

# A routing session with nothing to repair still routes, because the func
# session left its changed nets without wires and the route may have left
# markers (11 on the partition of b420def, which went to sign-off open).
if { $failures == 0 } {
  puts $changes "no failing endpoint or pin in $mode, repair skipped"
} else {
  # Setup repair keeps to the moves that the level names (ECO_SETUP_MOVES).
  # The scan flops are barred from synthesis, not from sizing, and the weakest
  # of them start the worst paths.
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  repair_design
  report_worst_slack -max -digits 1
  unset_dont_use [get_lib_cells {SDFHx*_ASAP7_75t_L SDFHx*_ASAP7_75t_R SDFHx*_ASAP7_75t_SL}]
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp -sequence $::env(ECO_SETUP_MOVES)
  report_worst_slack -max -digits 1
  set_dont_use $::env(DONT_USE_CELLS)
  set held {}
  set limits {}
  if { [info exists ::env(ECO_HELD_ENDPOINTS)] && [file exists $::env(ECO_HELD_ENDPOINTS)] } {
    set pairs [read_func_slacks $::env(ECO_HELD_ENDPOINTS)]

    # The repair fixes to its margin with HB2xp67, which adds about 45 ps at SS
    # and 20 at FF. An endpoint with less func slack than that is fixed after
    # the others, without the margin, which an HB1xp67 (26 and 13 ps) can do.
    foreach {pin func_slack} $pairs {
      if { $func_slack < $::env(ECO_HOLD_CELL_DELAY) } {
        lappend held $pin
      }
    }
    utl::info FLW 118 "[llength $held] endpoints repaired for hold without the margin, for their func setup"
    set limits [limit_to_func_slacks $pairs]
  }
  if { [llength $held] > 0 } {
    set_false_path -hold -to $held
  }
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  if { [llength $held] > 0 } {
    unset_path_exceptions -hold -to $held
    repair_timing -hold -hold_margin 0
  }

  # LEFTOVER HOLD
  # On the partition repair_timing -hold inserted nothing at two SI pins fed
  # from scan inputs (RSZ-0066), whose flops clock 40 ps after the mean. Each
  # flop left with a hold miss gets a delay cell at its own pin, where its setup
  # slack in this session can pay for it. In shift the limits still hold, so
  # that slack is the func slack.
  #
  # Only a register's input takes a cell. On the fresh route of d75b1f7 a hold
  # path also ended at a buffer's output (place3560/Y), which has no setup path,
  # and a cell inserted there was left driving that net beside the buffer, with
  # the flops' D pins on an undriven net. The pins are named before any cell
  # goes in, because an insertion frees the path ends that are still listed
  # (signal 11 in sta::Path::vertex on the top of that route).
  set leftover 0
  set pin_names {}
  foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if { [get_property $pin is_port] } {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if { [$db_pin isInputSignal] && [[[$db_pin getInst] getMaster] isSequential] } {
      lappend pin_names [get_full_name $pin]
    }
  }
  foreach name $pin_names {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set setup_path [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
    if { $setup_path == "" } {
      continue
    }
    set setup [get_property $setup_path slack]
    if { $setup >= $::env(ECO_HOLD_CELL_DELAY) } {
      set cell HB2xp67_ASAP7_75t_R
    } elseif { $setup >= $::env(ECO_HOLD_CELL_DELAY) / 2 } {
      set cell HB1xp67_ASAP7_75t_R
    } else {
      continue
    }
    set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr { [lindex $location 0] / double($dbu) }] [expr { [lindex $location 1] / double($dbu) }]] \
      -buffer_name hold_pin$leftover -net_name hold_pin${leftover}_net
    incr leftover
  }
  utl::info FLW 123 "$leftover delay cells at the pins of flops that hold repair left"
  release_func_limits $limits
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
set_dont_use $::env(HOLD_CELLS)
if { [info exists ::env(REPAIR_SKIP_PORTS)] } {
  unset_path_exceptions -to [get_ports $::env(REPAIR_SKIP_PORTS)]
}

# LEGALIZATION
# Every cell that the repair left as it was is locked, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $cells_before $name]
       && [dict get $cells_before $name] == [list [[$inst getMaster] getName] {*}[$inst getLocation] \
                                               [$inst getOrient]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if { !$from_placement } {
  global_route -start_incremental
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_eco_$mode.rpt
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set violations [check_placement -verbose -report_file_name $::env(REPORT_DIR)/eco_${mode}_placement.rpt]
if { $violations > 0 } {
  utl::error FLW 113 "$violations placement violations after the $mode repair"
}

# CHANGES
lassign [snapshot] cells_after nets_after
set added {}
set resized {}
set moved {}
dict for {name cell} $cells_after {
  if { ![dict exists $cells_before $name] } {
    lappend added $name
  } elseif { [lindex $cell 0] != [lindex [dict get $cells_before $name] 0] } {
    lappend resized $name
  } elseif { $cell != [dict get $cells_before $name] } {
    lappend moved $name
  }
}
set removed {}
dict for {name cell} $cells_before {
  if { ![dict exists $cells_after $name] } {
    lappend removed $name
  }
}
set touched [dict create]
dict for {name pins} $nets_after {
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] != $pins } {
    dict set touched $name 1
  }
}
foreach name [concat $added $resized $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [dict exists $nets_after [$net getName]] } {
      dict set touched [$net getName] 1
    }
  }
}

# ROUTING
# The router keeps every net that still has its wires, so each net whose pins
# changed or moved loses them first. The incremental global route has already
# removed them from the nets that it routed again. DRT-1231 (a pin without an
# access point) can stop the router on a net that the repair did not touch.
# That net is unrouted as well and the route run again.
foreach name [dict keys $touched] {
  destroy_wire [$block findNet $name]
}
set hold_cells [llength [lsearch -all -glob $added hold*]]
puts $changes "cells added     [llength $added] ($hold_cells hold cells)"
puts $changes "cells resized   [llength $resized]"
puts $changes "cells removed   [llength $removed]"
puts $changes "cells moved     [llength $moved]"
foreach name $added {
  puts $changes "added    $name [lindex [dict get $cells_after $name] 0]"
}
foreach name $resized {
  puts $changes "resized  $name [lindex [dict get $cells_before $name] 0] -> [lindex [dict get $cells_after $name] 0]"
}
foreach name $removed {
  puts $changes "removed  $name [lindex [dict get $cells_before $name] 0]"
}
puts $changes "nets unrouted   [dict size $touched]"

# The nets without wires keep their global routes for the next session's
# router, and its extraction leaves them without parasitics.
if { !$route_changes } {
  close $changes
  if { $write_slacks } {
    write_func_slacks $::env(ECO_FUNC_SLACKS)
  }
  write_stage $output
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(LEVEL_DIR)/[file rootname $output].spef
  exit
}

# The partition's route left one short in a cluster of age-row cells, and the
# ECO's ten passes took that spot from 57 markers to 5, each late pass taking
# two minutes. The ECO route may therefore go on to twenty passes. It stops
# at the first pass that leaves none.
set route_options [list -output_drc $::env(REPORT_DIR)/eco_${mode}_drc.rpt \
  -droute_end_iter 20 -verbose 1]
set blocked_pins {}
# A route run again after DRT-1231 keeps the first run's wires and has not
# moved from its markers in later passes (661 markers for fourteen passes on
# the top of 5ae8dfc, for twenty on the release build), so it stops after
# three and leaves them to eco_reroute.tcl, whose new session clears them.
for { set attempt 1 } { 1 } { incr attempt } {
  if { $attempt > 1 } {
    set route_options [lreplace $route_options 3 3 3]
  }
  utl::teeStringBegin
  set failed [catch { detailed_route {*}$route_options } message]
  set messages [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $messages]
  if { $attempt == 3 || [llength $pins] == 0 } {
    utl::error FLW 114 "detailed route stopped: $message"
  }
  foreach {line pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $split - 1 }]]]
    set iterm [$inst findITerm [string range $pin [expr { $split + 1 }] end]]
    lappend blocked_pins $pin
    destroy_wire [$iterm getNet]
  }
}
set drc_count [detailed_route_num_drvs]

# OPENS
# The router counts no violation on a net that it never routed.
set unrouted {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] == "NULL" } {
    lappend unrouted [$net getName]
  }
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
set violations [check_placement -verbose -report_file_name $::env(REPORT_DIR)/eco_${mode}_fill.rpt]
if { $violations > 0 } {
  utl::error FLW 115 "$violations placement violations after fill"
}

puts $changes "nets rerouted   [expr { [dict size $touched] + [llength $blocked_pins] }]"
puts $changes "route attempts  $attempt (pins without access: [llength $blocked_pins])"
puts $changes "router violations $drc_count"
foreach pin $blocked_pins {
  puts $changes "no access $pin"
}
close $changes

if { [llength $unrouted] > 0 } {
  write_db $::env(LEVEL_DIR)/[file rootname $output]_unclean.odb
  utl::error FLW 119 "[llength $unrouted] nets left unrouted after the $mode repair: [lrange $unrouted 0 9]"
}
if { $drc_count > 0 } {
  write_db $::env(LEVEL_DIR)/[file rootname $output]_unclean.odb
  utl::error FLW 116 "$drc_count router violations after the $mode repair"
}
write_stage $output

# TIMING AFTER THE REPAIR
# The database is written, so its wires may now be extracted here.
set spef $::env(LEVEL_DIR)/[file rootname $output].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(TIMING_CORNERS) {
  read_spef -corner $corner $spef
}
report_timing_at $output
