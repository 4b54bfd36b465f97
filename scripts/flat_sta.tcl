# LIBRARIES
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# NETLISTS
read_verilog $::env(PORT_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design honiara_pwo
set copies {}
foreach cell [get_cells -filter "ref_name == pwo_port" *] {
  lappend copies [get_full_name $cell]
}

# PARASITICS
# Each partition copy takes the one partition SPEF under its own path.
if { $::env(TOP_SPEF) != "" && $::env(PORT_SPEF) != "" } {
  read_spef $::env(TOP_SPEF)
  foreach copy $copies {
    read_spef -path $copy $::env(PORT_SPEF)
  }
  set parasitics "extracted"
} else {
  set parasitics "none (no SPEF given, wires not counted)"
}

# CONSTRAINTS
source /opt/signoff/sdc.tcl
read_sdc $::env(SDC_FILE)

# The partitions' own crossing exceptions, from their SDC, once per copy with
# the copy's pclk.
set port_sdc [read [open $::env(PORT_SDC)]]
set crossings [regexp -inline {# CLOCK CROSSINGS\n.*} $port_sdc]
if { $::env(MODE) == "func" } {
  if { $crossings == "" } {
    error "no CLOCK CROSSINGS section in $::env(PORT_SDC)"
  }
  foreach copy $copies {
    set port [string range $copy end end]
    current_instance $copy
    eval [string map [list {get_clocks pclk]} "get_clocks pclk$port\]"] [lindex $crossings 0]]
    current_instance
  }
}

set tree_built [expr { [llength [get_cells -quiet -hierarchical clkbuf_*]] > 0 }]
if { $tree_built } {
  set_propagated_clock [all_clocks]
}
puts "INFO flat $::env(MODE) $::env(CORNER): [llength $copies] partition copies, parasitics $parasitics,\
 clocks [expr { $tree_built ? {propagated} : {ideal, no clock tree yet} }]"

set failures 0
proc result { ok line } {
  global failures
  if { $ok } {
    puts "PASS $line"
  } else {
    puts "FAIL $line"
    incr failures
  }
}

# SLACK PER CLOCK
foreach check {max min} name {setup hold} {
  set worst [dict create]
  set total [dict create]
  foreach path [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max 1e9] {
    set clock [get_property $path endpoint_clock]
    if { $clock == "NULL" } {
      continue
    }
    set clock [get_name $clock]
    set slack [get_property $path slack]
    if { ![dict exists $worst $clock] || $slack < [dict get $worst $clock] } {
      dict set worst $clock $slack
    }
    if { ![dict exists $total $clock] } {
      dict set total $clock 0.0
    }
    if { $slack < 0 } {
      dict set total $clock [expr { [dict get $total $clock] + $slack }]
    }
  }
  dict for {clock slack} $worst {
    result [expr { $slack >= 0.0 }] [format "flat:%s:%s:%s WNS %.1f ps TNS %.1f ps" \
      $::env(MODE) $::env(CORNER) $name:$clock $slack [dict get $total $clock]]
  }
}

# INSERTION AND SKEW ACROSS THE HIERARCHY
# Measured from the top pins at the partition flops, and over every flop of a
# clock at both levels.
proc arrivals { pins } {
  set values {}
  foreach pin $pins {
    if { [regexp {^(SDFH|DFFH|DFFASRH)} [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend values [get_property $pin arrival_max_rise]
    }
  }
  return [lsort -real $values]
}
if { $::env(MODE) == "func" } {
  if { !$tree_built } {
    result 0 "flat:insertion no clock tree in the netlists, so insertion and skew cannot be measured"
  } else {
    foreach clock_object [all_clocks] {
      set clock [get_name $clock_object]
      set everywhere [arrivals [all_registers -clock [get_clocks $clock] -clock_pins]]
      set inside {}
      foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if { [string match u_port* [get_full_name $pin]] } {
          lappend inside $pin
        }
      }
      set inside [arrivals $inside]
      if { [llength $inside] > 0 && [regexp {^(fclk|pclk)} $clock] } {
        result [expr { [lindex $inside end] <= 600.0 }] [format "flat:insertion:%s %.1f ps at partition flops, limit 600 ps" \
          $clock [lindex $inside end]]
      }
      if { [llength $everywhere] > 1 } {
        set skew [expr { [lindex $everywhere end] - [lindex $everywhere 0] }]
        result [expr { $skew <= 100.0 }] [format "flat:skew:%s %.1f ps over %d flops at both levels, limit 100 ps" \
          $clock $skew [llength $everywhere]]
      }
    }
  }
}

if { $failures > 0 } {
  puts "flat timing: $failures failed"
  exit 1
}
puts "flat timing: passed"
