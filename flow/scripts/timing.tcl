# Worst and total slack per capture clock, the worst paths of each, and the
# checks that stop the flow: unconstrained endpoints, unclocked registers and
# loops.
proc report_stage_timing { stage } {
  set report [open $::env(REPORT_DIR)/$stage.timing.rpt w]

  utl::teeStringBegin
  check_setup -unconstrained_endpoints -no_clock -loops -multiple_clock -generated_clocks
  set setup_messages [utl::teeStringEnd]
  puts $report $setup_messages

  set worst [dict create]
  set total [dict create]
  set paths [find_timing_paths -path_delay max -group_path_count 200000 \
    -endpoint_path_count 1 -slack_max 0.0]
  foreach clock [all_clocks] {
    dict set worst [get_name $clock] 0.0
    dict set total [get_name $clock] 0.0
  }
  set clocked {}
  foreach path $paths {
    if { [get_property $path endpoint_clock] == "NULL" } {
      continue
    }
    lappend clocked $path
    set clock [get_name [get_property $path endpoint_clock]]
    set slack [get_property $path slack]
    if { $slack < [dict get $worst $clock] } {
      dict set worst $clock $slack
    }
    dict set total $clock [expr { [dict get $total $clock] + $slack }]
  }
  puts $report "clock        WNS (ps)   TNS (ps)   failing endpoints"
  foreach clock [dict keys $worst] {
    set failing 0
    foreach path $clocked {
      if { [get_name [get_property $path endpoint_clock]] == $clock } {
        incr failing
      }
    }
    puts $report [format "%-10s %10.1f %10.1f %8d" $clock [dict get $worst $clock] \
      [dict get $total $clock] $failing]
  }
  puts $report ""
  close $report

  foreach clock [all_clocks] {
    report_checks -path_delay max -path_group [get_name $clock] -group_path_count 3 \
      -fields {slew cap fanout} -digits 1 >> $::env(REPORT_DIR)/$stage.timing.rpt
  }
  report_checks -path_delay min -group_path_count 1 -digits 1 \
    >> $::env(REPORT_DIR)/$stage.timing.rpt
  report_design_area >> $::env(REPORT_DIR)/$stage.timing.rpt

  if { [regexp {There (is|are) (\d+) unconstrained endpoint} $setup_messages -> verb count] } {
    utl::error FLW 40 "$count unconstrained endpoints"
  }
  if { [regexp {(\d+) (register|sequential)[^\n]* no clock} $setup_messages -> count] } {
    utl::error FLW 41 "$count registers have no clock"
  }
}
