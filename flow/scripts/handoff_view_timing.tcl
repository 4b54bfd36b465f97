set out $::env(HANDOFF_TIMING)
set view $::env(VIEW)

# The view's arcs carry the level's tree latency. Its delay arcs are derated
# here as the level above derates them, and its checks are not.
read_liberty $::env(VIEW_LIB)
read_verilog $out/$::env(DESIGN_NAME)_boundary.v
link_design $::env(DESIGN_NAME)_boundary
source $out/clocks_$view.sdc
set_propagated_clock [all_clocks]

# Each input is launched at the clock that the level's own timing found at it.
set pins {}
set file [open $out/own_$view.tsv]
gets $file
while { [gets $file line] >= 0 } {
  lassign [split $line \t] pin direction clock
  lappend pins $pin
  if { $direction == "input" && $clock != "-" && [llength [get_clocks -quiet $clock]] } {
    set_input_delay 0 -clock $clock [get_ports $pin]
  }
}
close $file

source [file dirname [info script]]/handoff_boundary.tcl
write_boundary_times $out/view_$view.tsv $pins
