source $::env(SCRIPT_DIR)/open.tcl
source $::env(SCRIPT_DIR)/timing.tcl

# A shift session whose route ends with markers writes eco_unclean.odb. When
# its route had stopped on a pin without access point (DRT-1231) and been run
# again in the same session, the second run kept the first one's wires: the
# top of 5ae8dfc stayed at 661 markers for fourteen passes. From the written
# database, with the wires of every net in a marker removed, a new session's
# router took them to 148 in two passes.
read_db $::env(LEVEL_DIR)/eco_unclean.odb
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# NETS IN MARKERS
proc unroute_marker_nets { report } {
  set block [ord::get_db_block]
  set names {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if { $name ni $names } {
        lappend names $name
      }
    }
  }
  close $file
  set unrouted 0
  foreach name $names {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if { $net == "NULL" } {
      utl::error FLW 131 "net $name of the route's markers is not in the design"
    }
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  utl::info FLW 132 "$unrouted nets of the markers in [file tail $report] unrouted"
}
set attempt [expr { [info exists ::env(REROUTE_ATTEMPT)] ? $::env(REROUTE_ATTEMPT) : 1 }]
set markers [expr { $attempt == 1 ? "eco_shift_drc.rpt" : "eco_reroute_markers.rpt" }]
unroute_marker_nets $::env(REPORT_DIR)/$markers

# ROUTING
# This route also stopped on DRT-1231, at its fourth pass on the partition of
# bc76b68 (u_queue/g_field[7].addr[11] D). Run again in the same session it
# kept 786 markers for its last eight passes, as the shift session's retry
# did on the top. So the pin's net loses its wires, the database is written
# with the last pass's markers, and a new session routes them (the Makefile
# runs up to three).
remove_fillers
set report $::env(REPORT_DIR)/eco_reroute_drc.rpt
file delete {*}[glob -nocomplain $report-*.rpt] $::env(LEVEL_DIR)/eco_reroute_again
utl::teeStringBegin
set failed [catch { detailed_route -output_drc $report -drc_report_iter_step 1 -droute_end_iter 20 \
                      -verbose 1 } message]
set messages [utl::teeStringEnd]
if { $failed } {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $messages]
  set passes [lsort -dictionary [glob -nocomplain $report-*.rpt]]
  if { $attempt >= 3 || [llength $pins] == 0 } {
    utl::error FLW 141 "second route stopped: $message"
  }
  foreach {line pin} $pins {
    set split [string last / $pin]
    set name [string range $pin 0 [expr { $split - 1 }]]
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if { $inst == "NULL" } {
      utl::error FLW 142 "cell of $pin is not in the design"
    }
    set net [[$inst findITerm [string range $pin [expr { $split + 1 }] end]] getNet]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # A stop in the first pass leaves no pass report, and the nets that this
  # session started from are still the ones to route.
  if { [llength $passes] > 0 } {
    file copy -force [lindex $passes end] $::env(REPORT_DIR)/eco_reroute_markers.rpt
  } elseif { $markers != "eco_reroute_markers.rpt" } {
    file copy -force $::env(REPORT_DIR)/$markers $::env(REPORT_DIR)/eco_reroute_markers.rpt
  }
  write_db $::env(LEVEL_DIR)/eco_unclean.odb
  close [open $::env(LEVEL_DIR)/eco_reroute_again w]
  utl::error FLW 143 "second route stopped on DRT-1231 in attempt $attempt, routed again in a new session"
}
set drc_count [detailed_route_num_drvs]
set open_nets {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] == "NULL" } {
    lappend open_nets [$net getName]
  }
}
if { [llength $open_nets] > 0 } {
  utl::error FLW 133 "[llength $open_nets] nets left unrouted: [lrange $open_nets 0 9]"
}
if { $drc_count > 0 } {
  utl::error FLW 134 "$drc_count router violations after the second route"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
set violations [check_placement -verbose -report_file_name $::env(REPORT_DIR)/eco_reroute_fill.rpt]
if { $violations > 0 } {
  utl::error FLW 135 "$violations placement violations after fill"
}
write_stage eco.odb

# TIMING IN SHIFT
set spef $::env(LEVEL_DIR)/eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(TIMING_CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
report_stage_timing eco_shift_on_eco
