# LINE ACCEPT BESIDE THE PARTITIONS
# Each port's line_accept register, with the inverter behind its QN, is moved
# to the partition's east edge beside the line_accept pin and legalized there.
# The wire-length placer left it among the arbiter's gates, and its net down
# the partition column missed the partition's 200 ps input budget by 175 ps.
# The arbiter's own loads on each net go behind a buffer beside the driver, so
# the register and the inverter see no long wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step [expr { 3 * $dbu }]
set load_buffer BUFx4_ASAP7_75t_L

proc driver_of { iterm } {
  foreach driver [[$iterm getNet] getITerms] {
    if { [$driver isOutputSignal] } {
      return $driver
    }
  }
  return NULL
}

proc sta_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

foreach partition [get_cells -filter "ref_name == pwo_port" *] {
  set inst [sta::sta_to_db_inst $partition]
  set pin [$inst findITerm line_accept]
  lassign [$pin getAvgXY] found pin_x pin_y
  set x [expr { [[$inst getBBox] xMax] + $step }]
  set y [expr { int($pin_y) }]

  set kept $pin
  set driver [driver_of $pin]
  set register NULL
  set moved {}
  while { $driver != "NULL" && $register == "NULL" } {
    set cell [$driver getInst]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend moved [$cell getName]

    set others {}
    foreach iterm [[$driver getNet] getITerms] {
      if { [$iterm isInputSignal] && $iterm != $kept } {
        lappend others [sta_pin $iterm]
      }
    }
    if { [llength $others] > 0 } {
      insert_buffer -buffer_cell $load_buffer -load_pins $others \
        -location [list [expr { ($x + $step / 2) / double($dbu) }] [expr { $y / double($dbu) }]] \
        -buffer_name [$inst getName]_accept_load -net_name [$inst getName]_accept_load
    }

    if { [[$cell getMaster] isSequential] } {
      set register $cell
      continue
    }
    set inputs {}
    foreach iterm [$cell getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      utl::error FLW 80 "[$cell getName] between [$inst getName]/line_accept and its register has\
        [llength $inputs] inputs"
    }
    set kept [lindex $inputs 0]
    set driver [driver_of $kept]
    set x [expr { $x + $step }]
  }
  if { $register == "NULL" } {
    utl::error FLW 81 "no register drives [$inst getName]/line_accept"
  }
  utl::info FLW 82 "[$inst getName]/line_accept: moved [join $moved {, }]"
}
