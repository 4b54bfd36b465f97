# LIBRARIES
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# NETLISTS
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(DESIGN)

# CONSTRAINTS
# Only the case analysis matters here, so budgets count from the ideal edge.
set ::clock_tree_built 0
source /opt/signoff/sdc.tcl
read_sdc $::env(SDC_FILE)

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

# ENDPOINTS OF THE SCAN INPUTS
# The functional SDC drops setup from the scan inputs. That stands only while
# every endpoint that they reach is the SI pin of a scan flop whose SE pin the
# mode holds at 0.
set ports [get_ports -quiet scan_in*]
result [expr { [llength $ports] > 0 }] "scan_func:$::env(DESIGN) [llength $ports] scan inputs"
set total 0
foreach port $ports {
  set name [get_full_name $port]
  set ends [sta::find_fanout_pins [list [sta::get_port_pin $port]] 1 1 0 0 0 0]
  if { [llength $ends] == 0 } {
    result 0 "scan_func:$name reaches no endpoint"
    continue
  }
  foreach end $ends {
    incr total
    set pin [get_full_name $end]
    set cell [get_cells -of_objects $end]
    set master [get_full_name [get_lib_cells -of_objects $cell]]
    if { [get_property $end lib_pin_name] != "SI" || ![string match */SDFH* $master] } {
      result 0 "scan_func:$name reaches $pin ($master), not an SI pin"
      continue
    }
    set enable [get_pins [get_full_name $cell]/SE]
    set value [sta::pin_sim_logic_value $enable]
    if { $value != "0" } {
      result 0 "scan_func:$name reaches $pin, whose SE is $value in this mode"
    }
  }
}

if { $failures > 0 } {
  puts "scan_func: $failures failed over $total endpoints"
  exit 1
}
puts "PASS scan_func:$::env(DESIGN) every one of $total endpoints of the scan inputs is an SI pin with SE at 0"
