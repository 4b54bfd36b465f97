source $::env(SCRIPT_DIR)/open.tcl
set case_dir [file dirname [file normalize [info script]]]
read_verilog $case_dir/registers.v
link_design hold_fix_registers

# PLACEMENT
initialize_floorplan -site $::env(PLACE_SITE) -die_area {0 0 12.96 12.96} -core_area {1.08 1.08 11.88 11.88}
source $::env(MAKE_TRACKS)
place_pins -hor_layers M4 -ver_layers M5
global_placement -skip_io -density 0.5
detailed_placement

# HOLD REPAIR
# Three capture flops clock four buffers late, so the repair puts its own
# hold<N> cells ahead of them.
source $::env(SET_RC_TCL)
read_sdc $case_dir/registers.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use $::env(HOLD_CELLS)

proc share { pattern } {
  set block [ord::get_db_block]
  set cell_area 0.0
  set matched_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { double([$master getWidth]) * [$master getHeight] }]
    set cell_area [expr { $cell_area + $area }]
    if { [regexp $pattern [$inst getName]] } {
      set matched_area [expr { $matched_area + $area }]
    }
  }
  return [expr { 100.0 * $matched_area / $cell_area }]
}

set repair_share [share {^hold\d+$}]
if { $repair_share >= 8.0 } {
  utl::error FLW 150 [format "the repair's cells alone take %.2f %% of the cell area" $repair_share]
}

# ECO DELAY CELLS
# Eight capture flops get a delay cell at their D pins, named as the ECO
# names them, which takes the share over the limit.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
for { set bit 3 } { $bit < 11 } { incr bit } {
  set location [[[ord::get_db_block] findInst u_capture_$bit] getLocation]
  insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins [get_pins u_capture_$bit/D] \
    -location [list [expr { [lindex $location 0] / double($dbu) }] [expr { [lindex $location 1] / double($dbu) }]] \
    -buffer_name hold_pin$bit -net_name hold_pin${bit}_net
}
detailed_placement

set total_share [share {^hold(_pin)?\d+$}]
if { $total_share <= 8.0 } {
  utl::error FLW 151 [format "the delay cells take only %.2f %% of the cell area" $total_share]
}
utl::info FLW 152 [format "hold<N> cells %.2f %%, with hold_pin<N> cells %.2f %% of the cell area" \
  $repair_share $total_share]
write_db $::env(BAD_DATABASE)
