source $::env(SCRIPT_DIR)/open.tcl
read_db $::env(LEVEL_DIR)/$::env(DATABASE)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -global_routing

# SHIFT AT FF
# The tree stage brings each partition's pclk pin to its fclk pin in shift at
# FF, on wires estimated at M5. Routed, the fclk branches to the partitions
# came 20 to 28 ps later against the pclk pins than that estimate, and the
# global routes showed it within 10 ps. So the scan legs of the pclk muxes are
# trimmed here, one SLVT stage at a time, on the global routes. A pclk pin
# ahead of its fclk pin costs the crossings into fclk their hold at FF, so a
# stage is added at half a stage early and taken out only at a whole stage
# late.
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]

proc pin_arrival { name } {
  set pin [get_pins $name]
  return [expr { ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0 }]
}

proc gap { port } {
  return [expr { [pin_arrival u_port$port/pclk] - [pin_arrival u_port$port/fclk] }]
}

proc leg_stage { scan_input } {
  foreach iterm [[$scan_input getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      if { [string match *_mux_u_mux_delay* [$inst getName]] } {
        return $inst
      }
    }
  }
  return NULL
}

# TRIM
set block [ord::get_db_block]
set stage_cell BUFx4_ASAP7_75t_SL
global_route -start_incremental
# insert_buffer legalizes each new buffer, and the placer crashed on the first
# one (signal 8 in pointOffMacro) until it had run once in the session.
detailed_placement
foreach port {0 1 2 3} {
  set mux [$block findInst "u_clocks/g_pclk\\\[$port\\\].u_pclk_mux/u_mux"]
  if { $mux == "NULL" } {
    utl::error FLW 137 "no pclk mux for u_port$port"
  }
  set scan_input [$mux findITerm B1]
  set name scan_u_clocks_g_pclk_${port}_u_pclk_mux_u_mux_trim
  set before [gap $port]
  set step 10.0
  set added 0
  set removed 0
  while { [gap $port] < -$step / 2 && $added < 10 } {
    set arrival [gap $port]
    lassign [$scan_input getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $stage_cell -load_pins [get_pins [$mux getName]/B1] \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name $name -net_name ${name}_net
    estimate_parasitics -global_routing
    set step [expr { max([gap $port] - $arrival, 1.0) }]
    incr added
  }
  while { [gap $port] > $step && $removed < 10 } {
    set inst [leg_stage $scan_input]
    if { $inst == "NULL" } {
      break
    }
    set arrival [gap $port]
    remove_buffers [get_cells [$inst getName]]
    estimate_parasitics -global_routing
    set step [expr { max($arrival - [gap $port], 1.0) }]
    incr removed
  }
  utl::info FLW 138 [format "u_port%d: scan clock at pclk %.1f ps from fclk at FF, %.1f ps before; %d stages added,\
    %d removed" $port [gap $port] $before $added $removed]
}

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_scan_pins.rpt
estimate_parasitics -global_routing
set violations [check_placement -verbose -report_file_name $::env(REPORT_DIR)/scan_pins_placement.rpt]
if { $violations > 0 } {
  utl::error FLW 139 "$violations placement violations after the scan leg trim"
}
foreach port {0 1 2 3} {
  utl::info FLW 140 [format "u_port%d: scan clock at pclk %.1f ps from fclk at FF after the incremental route" \
    $port [gap $port]]
}

write_stage $::env(DATABASE)
