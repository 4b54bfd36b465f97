# Worst slack, total slack and failing endpoints per capture clock, for max
# or min paths. Unclocked endpoints are left out.
proc slack_by_clock { delay } {
  set figures [dict create]
  foreach clock [all_clocks] {
    dict set figures [get_name $clock] {0.0 0.0 0}
  }
  set paths [find_timing_paths -path_delay $delay -group_path_count 200000 \
    -endpoint_path_count 1 -slack_max 0.0]
  foreach path $paths {
    if { [get_property $path endpoint_clock] == "NULL" } {
      continue
    }
    set clock [get_name [get_property $path endpoint_clock]]
    set slack [get_property $path slack]
    lassign [dict get $figures $clock] worst total failing
    dict set figures $clock [list [expr { min($worst, $slack) }] [expr { $total + $slack }] \
      [expr { $failing + 1 }]]
  }
  return $figures
}

# Worst and total slack per capture clock, the worst paths of each, and the
# checks that stop the flow: unconstrained endpoints, unclocked registers and
# loops.
proc report_stage_timing { stage } {
  set report [open $::env(REPORT_DIR)/$stage.timing.rpt w]

  utl::teeStringBegin
  check_setup -unconstrained_endpoints -no_clock -loops -multiple_clock -generated_clocks
  set setup_messages [utl::teeStringEnd]
  puts $report $setup_messages

  puts $report "check  clock        WNS (ps)   TNS (ps)   failing endpoints"
  foreach {check delay} {setup max hold min} {
    if { $check == "hold" && ![info exists ::clock_tree_built] } {
      continue
    }
    dict for {clock figures} [slack_by_clock $delay] {
      puts $report [format "%-6s %-10s %10.1f %10.1f %8d" $check $clock {*}$figures]
    }
  }
  puts $report ""
  close $report

  foreach clock [all_clocks] {
    report_checks -path_delay max -path_group [get_name $clock] -group_path_count 3 \
      -fields {slew cap fanout} -digits 1 >> $::env(REPORT_DIR)/$stage.timing.rpt
  }
  report_checks -path_delay min -group_path_count 3 -digits 1 \
    >> $::env(REPORT_DIR)/$stage.timing.rpt
  report_design_area >> $::env(REPORT_DIR)/$stage.timing.rpt

  if { [regexp {There (is|are) (\d+) unconstrained endpoint} $setup_messages -> verb count] } {
    utl::error FLW 40 "$count unconstrained endpoints"
  }
  if { [regexp {(\d+) (register|sequential)[^\n]* no clock} $setup_messages -> count] } {
    utl::error FLW 41 "$count registers have no clock"
  }
}

# HOLD-FIX CELLS
# Hold repair names its cells hold<N> and the ECO's cells at flop pins are
# hold_pin<N>. Both count by name, because a later repair may resize them. The
# top's tree script puts HB1xp67 cells on axil_phase under names of its own,
# so every HB delay cell counts too. The HB cells are dont-use outside these
# steps.
proc hold_fix_cell { inst } {
  return [expr { [regexp {^hold(_pin)?\d+$} [$inst getName]]
                 || ([[$inst getMaster] getName] in $::env(HOLD_CELLS)) }]
}

# Clock arrival at every register per clock and corner, by the same measure
# as the port budgets, and the hold-fix cells.
proc report_clock_tree { stage } {
  set report [open $::env(REPORT_DIR)/$stage.clock.rpt w]
  puts $report "clock      corner  registers  min (ps)  mean (ps)  max (ps)  skew (ps)"
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure [get_name $clock]] name pins means
    set times [dict create]
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner [expr { $time * 1e12 }]
      }
    }
    dict for {corner values} $times {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $report [format "%-10s %-7s %9d %9.1f %10.1f %9.1f %10.1f" $name $corner [llength $values] \
        $low [expr { [dict get $means $corner] * 1e12 }] $high [expr { $high - $low }]]
    }
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set hold_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isFiller] || [$master getType] == "CORE_WELLTAP" || [$master isBlock] } {
      continue
    }
    set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
    set cell_area [expr { $cell_area + $area }]
    if { [hold_fix_cell $inst] } {
      set hold_area [expr { $hold_area + $area }]
      incr hold_cells
    }
  }
  puts $report ""
  puts $report [format "hold cells %d, %.1f um2, %.2f %% of %.1f um2 standard-cell area" $hold_cells \
    $hold_area [expr { 100.0 * $hold_area / $cell_area }] $cell_area]
  close $report
}

# FUNCTIONAL MARGINS
# A session sees one mode only. A delay cell that shift hold repair adds slows
# the func paths into the endpoint that it repairs, so a func session writes
# each endpoint with less func setup slack than ECO_CRITICAL_SLACK, and the
# shift session limits its repair by that slack.
proc write_func_slacks { file_name } {
  set file [open $file_name w]
  set count 0
  foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_CRITICAL_SLACK) \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    puts $file "[get_full_name [get_property $path endpoint]] [format %.1f [get_property $path slack]]"
    incr count
  }
  close $file
  utl::info FLW 117 "$count endpoints with less than $::env(ECO_CRITICAL_SLACK) ps of func setup slack"
}

# Pins and ports of the list with their func slack. The skipped ports keep
# their own false path.
proc read_func_slacks { file_name } {
  set pairs {}
  set file [open $file_name]
  foreach line [split [read -nonewline $file] \n] {
    lassign $line name func_slack
    if { [info exists ::env(REPAIR_SKIP_PORTS)] && $name in $::env(REPAIR_SKIP_PORTS) } {
      continue
    }
    set pattern [string map {[ \\[ ] \\]} $name]
    set pin [get_pins -quiet $pattern]
    if { $pin == "" } {
      set pin [get_ports -quiet $pattern]
    }
    if { $pin != "" } {
      lappend pairs $pin $func_slack
    }
  }
  close $file
  return $pairs
}

# Hold repair keeps each endpoint's setup slack, which in shift is the slack
# against scan_clk. The one-cell rule of the ECO let the top's shift repair put
# three delay cells on fab_req_ready, 26 ps past its func slack. So the shift
# setup check of every listed endpoint is narrowed to its func slack, never
# below zero: a max delay of zero gives the offset of the endpoint's worst
# shift path, and the limit adds the slack.
proc limit_to_func_slacks { pairs } {
  set limits {}
  foreach {pin func_slack} $pairs {
    set_max_delay 0 -to $pin
  }
  foreach {pin func_slack} $pairs {
    set path [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
    if { $path != "" && [get_property $path endpoint_clock] != "NULL" } {
      dict set limits $pin [expr { max($func_slack, 0.0) - [get_property $path slack] }]
    }
  }
  foreach {pin func_slack} $pairs {
    unset_path_exceptions -to $pin
  }
  dict for {pin limit} $limits {
    set_max_delay $limit -to $pin
  }
  set deviation 0.0
  foreach {pin func_slack} $pairs {
    if { [dict exists $limits $pin] } {
      set path [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
      set deviation [expr { max($deviation, abs([get_property $path slack] - max($func_slack, 0.0))) }]
    }
  }
  utl::info FLW 121 "[dict size $limits] endpoints limited to their func setup slack in shift,\
 largest deviation [format %.1f $deviation] ps"
  return $limits
}

proc release_func_limits { limits } {
  dict for {pin limit} $limits {
    unset_path_exceptions -to $pin
  }
}
