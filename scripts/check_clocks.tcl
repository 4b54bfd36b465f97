source $::env(SCRIPT_DIR)/open.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

# TREE AND PARASITICS
set tree_buffers 0
foreach inst [$block getInsts] {
  if { [string match clkbuf_* [$inst getName]] } {
    incr tree_buffers
  }
}
if { $tree_buffers == 0 } {
  puts "FAIL clocks:tree no clock tree in [file tail $::env(DATABASE)]"
  utl::error FLW 66 "no clock tree to measure"
}
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if { [info exists ::env(SPEF)] && [file exists $::env(SPEF)] } {
  read_spef $::env(SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "INFO clocks: $tree_buffers tree buffers, parasitics $parasitics, libraries $::env(CORNER)"

# ARRIVALS AT FLOPS
# Rising-edge flops only. Macro and partition clock pins are left out, as the
# skew target counts flops.
proc flop_arrivals { clock } {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { ![regexp {^(SDFH|DFFH|DFFASRH)} [get_property $cell ref_name]] } {
      continue
    }
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  return [lsort -real -index 0 $arrivals]
}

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

# SKEW
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set arrivals [flop_arrivals $clock]
  if { [llength $arrivals] == 0 } {
    continue
  }
  set early [lindex $arrivals 0]
  set late [lindex $arrivals end]
  set skew [expr { [lindex $late 0] - [lindex $early 0] }]
  result [expr { $skew <= 80.0 }] [format "skew:%s %.1f ps over %d flops (%.1f to %.1f ps), limit 80 ps" \
    $clock $skew [llength $arrivals] [lindex $early 0] [lindex $late 0]]
}

# INSERTION AT THE TOP
if { [llength [get_clocks -quiet cfg_clk]] > 0 } {
  set arrivals [flop_arrivals cfg_clk]
  set late [lindex $arrivals end]
  result [expr { [lindex $late 0] <= 420.0 }] [format "insertion:cfg_clk %.1f ps at %s, limit 420 ps" \
    [lindex $late 0] [lindex $late 1]]
}

if { $failures > 0 } {
  utl::error FLW 67 "$failures clock targets missed"
}
