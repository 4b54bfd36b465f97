source $::env(SCRIPT_DIR)/level_timing.tcl

# OWN TIMING
# Every signal port but the clocks' own is compared.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}
set pins {}
foreach port [get_ports *] {
  set name [get_name $port]
  if { $name ni $clock_ports && [get_property $port direction] in {input output} } {
    lappend pins $name
  }
}
source $::env(SCRIPT_DIR)/handoff_boundary.tcl
set out $::env(HANDOFF_TIMING)
file mkdir $out
write_boundary_times $out/own_$::env(VIEW).tsv [lsort -dictionary $pins]

# CLOCKS FOR THE VIEW
# Only clocks defined on the level's own ports reach the view's pins. The
# derates go with them, because the level above derates the view's delay
# arcs as it does its own cells.
write_sdc -no_timestamp $out/level_$::env(VIEW).sdc
set clocks {}
set lines {}
foreach line [split [read [set file [open $out/level_$::env(VIEW).sdc]]] \n] {
  if { [regexp {^create_clock -name (\S+) .*\[get_ports } $line -> clock] } {
    lappend clocks $clock
    lappend lines $line
  } elseif { [regexp {^set_clock_uncertainty .* (\S+)$} $line -> clock] && $clock in $clocks } {
    lappend lines $line
  } elseif { [regexp {^set_load .*\[get_ports } $line] } {
    lappend lines $line
  } elseif { [regexp {^set_timing_derate -(early|late) [0-9.]+$} $line] } {
    lappend lines $line
  }
}
close $file
set file [open $out/clocks_$::env(VIEW).sdc w]
puts $file [join $lines \n]
close $file

# WRAPPER
# The view is instantiated with every signal pin brought out under its own name.
set block [ord::get_db_block]
set ranges [dict create]
set directions [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  if { [regexp {^(.*)\[(\d+)\]$} $name -> name bit] } {
    set range [list $bit $bit]
    if { [dict exists $ranges $name] } {
      lassign [dict get $ranges $name] high low
      set range [list [expr { max($high, $bit) }] [expr { min($low, $bit) }]]
    }
    dict set ranges $name $range
  } else {
    dict set ranges $name {}
  }
  dict set directions $name [string tolower [$bterm getIoType]]
}
set design $::env(DESIGN_NAME)
set file [open $out/${design}_boundary.v w]
puts $file "module ${design}_boundary ([join [dict keys $ranges] {, }]);"
dict for {name range} $ranges {
  set declared [expr { [llength $range] ? "\[[join $range :]\] " : "" }]
  puts $file "  [dict get $directions $name] $declared$name;"
}
set connections {}
foreach name [dict keys $ranges] {
  lappend connections ".$name\($name\)"
}
puts $file "  $design u_view ([join $connections {, }]);"
puts $file "endmodule"
close $file
