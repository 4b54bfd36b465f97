# LIBRARIES
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# NETLISTS
# The partition's own netlist is read with the top's, so that a port reset's
# path runs on from the partition's pclk_rst_n pin to its capture flop. Read as
# a black box, the partition ends the path at that pin, bounded at 889 ps
# without the flop's setup.
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design honiara_pwo

# CONSTRAINTS
read_sdc $::env(SDC_FILE)

# PATHS
# Each raw reset must reach a capture flop's D pin through the clear or
# preset arc of its synchroniser's second flop, under the one-period bound.
set bound 889
set failures 0
foreach {port ends} {
  fclk_rst_n  u_clocks/u_fclk_rst_capture/*/D
  cfg_rst_n   u_clocks/u_cfg_rst_capture/*/D
  pclk0_rst_n u_port0/u_ingress/u_port_rst_capture/*/D
  pclk1_rst_n u_port1/u_ingress/u_port_rst_capture/*/D
  pclk2_rst_n u_port2/u_ingress/u_port_rst_capture/*/D
  pclk3_rst_n u_port3/u_ingress/u_port_rst_capture/*/D
} {
  set path [find_timing_paths -from [get_ports $port] -to [get_pins $ends] -path_delay max -unconstrained \
    -group_path_count 1 -endpoint_path_count 1]
  if { [llength $path] == 0 } {
    puts "FAIL reset_path:$port no path to $ends"
    incr failures
    continue
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  set through ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if { [string match */u_second/QN $name] } {
      set through $name
    }
  }
  set required [sta::format_time [$path data_required_time] 3]
  set margin [sta::format_time [$path margin] 3]
  set arrival [sta::format_time [$path data_arrival_time] 3]
  if { ![$path is_path_delay] || abs($required + $margin - $bound) > 0.01 } {
    puts "FAIL reset_path:$port reaches $endpoint without the $bound ps bound"
    incr failures
  } elseif { $through == "" } {
    puts "FAIL reset_path:$port reaches $endpoint, but not through a synchroniser"
    incr failures
  } else {
    puts [format "PASS reset_path:%s %d ps to %s through %s, %.1f ps required, %.1f ps arrival" \
      $port $bound $endpoint $through $required $arrival]
  }
}

if { $failures > 0 } {
  exit 1
}
