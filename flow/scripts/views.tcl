source $::env(SCRIPT_DIR)/open.tcl

# write_timing_model counts a driving cell's delay into every arc from its
# port, which the level above times again in its own cells, so no port gets
# one here. view_delays.tcl keeps the SDC's driving cells on the data ports
# and writes the slews and delays that they give, which are read below.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } {}

source $::env(SCRIPT_DIR)/view_database.tcl
set ::clock_tree_built 1
read_constraints
# The func SDC drops setup from the scan inputs, but the top times them in
# shift through this view too, so the view keeps their setup arcs.
unset_path_exceptions -setup -from [get_ports scan_in*]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set out $::env(LEVEL_DIR)/$view_folder
source $out/view_slews_$::env(VIEW).sdc

# TWO MODELS
# The level above derates the view's delay arcs as its own cells, but not
# its checks. The delay arcs are therefore taken from the calculated delays,
# and the setup and hold arcs from the derated ones.
set view $::env(DESIGN_NAME)_$::env(VIEW)
foreach {delays model} [list view_delays_derated ${view}_checks view_delays ${view}_delays] {
  read_sdf -unescaped_dividers $out/${delays}_$::env(VIEW).sdf

  # Every delay must come from the file. The report also counts the
  # non-sequential checks between a flop's set and reset, which are
  # calculated like the other checks.
  utl::teeStringBegin
  report_annotated_delay -report_unannotated -max_lines 100000
  set annotation [utl::teeStringEnd]
  set missing 0
  set listed ""
  regexp {Unannotated Arcs\n(.*)$} $annotation -> listed
  foreach line [split $listed \n] {
    if { [regexp {^ \S} $line] && ![regexp {^ non-sequential } $line] } {
      incr missing
    }
  }
  if { ![string match "*Delay type*" $annotation] || $missing > 0 } {
    utl::error FLW 23 "$delays leaves $missing delay arcs of $view unannotated."
  }
  write_timing_model -library_name $view $out/$model.lib
}

# EARLIEST OUTPUTS
# write_timing_model gives each output one clock-to-output arc, from its
# latest arrival, so the level above would read hold at the output from a
# path up to 50 ps later than the earliest. Each such arc gets an early twin,
# the same table moved down until it gives the earliest arrival as calculated
# at the output's load, per clock and edge. OpenSTA adds the view pin's own
# capacitance to the load that it looks the table up at. The arc itself lay 10 to 26 ps
# above the latest arrival at SS, so the twin is not taken as the arc less
# the spread of the arrivals. The level above takes the lesser of the two
# arcs for hold and the greater for setup. OpenSTA keeps only one of two
# groups alike in pins, type and conditions, so the twin has an sdf_cond of
# its own.
set loads [dict create]
foreach line [split [read [set file [open $out/view_constraints_$::env(VIEW).sdc]]] \n] {
  if { [regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{([^\}]+)\}\]$} $line -> load name]
       || [regexp {^set_load -pin_load ([0-9.]+) \[get_ports ([^\s\{\}]+)\]$} $line -> load name] } {
    dict set loads $name $load
  }
}
close $file

proc table_value { index values load } {
  set index [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  set last [expr { [llength $index] - 1 }]
  set i 0
  while { $i < $last - 1 && $load > [lindex $index [expr { $i + 1 }]] } {
    incr i
  }
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr { $i + 1 }]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr { $i + 1 }]]
  return [expr { $y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0) }]
}

unset_timing_derate
sta::find_requireds
set earliest [dict create]
foreach port [all_outputs] {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge min]
    while { [$paths has_next] } {
      set path [$paths next]
      set clock [lindex [$path tag] 3]
      set arrival [$path arrival]
      if { $clock == "unclocked" || abs($arrival) > 1e-6 } {
        continue
      }
      set arrival [sta::time_sta_ui $arrival]
      set key [list [get_name $port] $clock $edge]
      if { ![dict exists $earliest $key] || $arrival < [dict get $earliest $key] } {
        dict set earliest $key $arrival
      }
    }
    $paths finish
  }
}
set port_clocks [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set port_clocks [get_name $source] [get_name $clock]
  }
}

# MERGE
# Both models have the same groups in the same order and differ only in
# their values.
set delays [split [read [set file [open $out/${view}_delays.lib]]] \n]
close $file
set checks [split [read [set file [open $out/${view}_checks.lib]]] \n]
close $file
if { [llength $delays] != [llength $checks] } {
  utl::error FLW 21 "The two models of $view differ in length."
}
set merged {}
set timing_type ""
foreach delay_line $delays check_line $checks {
  if { [regsub -all {[-0-9.e]+} $delay_line #] ne [regsub -all {[-0-9.e]+} $check_line #] } {
    utl::error FLW 22 "The two models of $view differ at \"$delay_line\"."
  }
  if { [regexp {^\s*(timing|pin|bus)\s*\(} $delay_line] } {
    set timing_type ""
  }
  regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $delay_line -> timing_type
  if { [regexp {^(setup|hold|recovery|removal)_} $timing_type] } {
    lappend merged $check_line
  } else {
    lappend merged $delay_line
  }
}
# An early twin follows each clock-to-output group of the merged model.
set lines {}
set pin ""
set group {}
set depth 0
set pin_cap 0.0
foreach line $merged {
  if { $depth == 0 } {
    if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
      set pin_cap 0.0
    }
    regexp {^\s*capacitance\s*:\s*([0-9.]+)\s*;} $line -> pin_cap
    if { [regexp {^\s*timing\s*\(\)\s*\{} $line] } {
      set group [list $line]
      set depth 1
      continue
    }
    lappend lines $line
    continue
  }
  lappend group $line
  incr depth [expr { [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
  if { $depth > 0 } {
    continue
  }
  lappend lines {*}$group
  set text [join $group \n]
  if { ![regexp {timing_type\s*:\s*(rising|falling)_edge\s*;} $text]
       || ![regexp {related_pin\s*:\s*"([^"]+)"} $text -> related] } {
    continue
  }
  if { ![dict exists $port_clocks $related] } {
    utl::error FLW 127 "$view: $pin has a clock-to-output arc from $related, which is no clock's port."
  }
  if { ![dict exists $loads $pin] } {
    utl::error FLW 130 "$view: no load at $pin for its early arc."
  }
  set twin {}
  set table ""
  set index ""
  foreach group_line $group {
    regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(} $group_line -> table
    regexp {^\s*index_1\("([^"]*)"\)} $group_line -> index
    if { $table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]*)("\).*)$} $group_line -> head values tail] } {
      set key [list $pin [dict get $port_clocks $related] [string range $table 5 end]]
      if { ![dict exists $earliest $key] || $index == "" } {
        utl::error FLW 128 "$view: no arrival at $pin from $related for its early arc."
      }
      set load [expr { [dict get $loads $pin] + $pin_cap }]
      set shift [expr { [table_value $index $values $load] - [dict get $earliest $key] }]
      set early {}
      foreach value [split $values ,] {
        lappend early [format %.5f [expr { max(0.0, [string trim $value] - $shift) }]]
      }
      set group_line "$head[join $early ,]$tail"
    }
    lappend twin $group_line
    if { [regexp {^(\s*)timing_type\s*:} $group_line -> indent] } {
      lappend twin "${indent}sdf_cond : \"early_output\";"
    }
  }
  lappend lines {*}$twin
}
if { $depth != 0 } {
  utl::error FLW 129 "$view: unbalanced braces in the merged model."
}

set file [open $out/$view.lib w]
puts -nonewline $file [join $lines \n]
close $file
file delete $out/${view}_delays.lib $out/${view}_checks.lib

if { $::env(VIEW) == "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
