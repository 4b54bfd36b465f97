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

# Clock arrival at every register per clock and corner, by the same measure
# as the port budgets, and the cells that hold repair added.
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
    if { [string match hold* [$inst getName]] } {
      set hold_area [expr { $hold_area + $area }]
      incr hold_cells
    }
  }
  puts $report ""
  puts $report [format "hold cells %d, %.1f um2, %.2f %% of %.1f um2 standard-cell area" $hold_cells \
    $hold_area [expr { 100.0 * $hold_area / $cell_area }] $cell_area]
  close $report
}
