source $::env(SCRIPT_DIR)/open.tcl

read_db $::env(DATABASE)
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $::env(DESIGN_NAME)
set failures 0

# LISTED MISSES
# A miss whose key (the name with _ for :) stands in signoff/pending is
# printed as LISTED and does not stop the check, and a listed key that passes
# is a failure, so that the row is removed.
set listed {}
set pending_file [file join [file dirname $::env(SCRIPT_DIR)] .. signoff pending]
if { [file exists $pending_file] } {
  set pending [open $pending_file]
  foreach line [split [read $pending] "\n"] {
    lappend listed [lindex [split [string trim $line]] 0]
  }
  close $pending
}

proc result { name ok detail } {
  global failures listed level
  set key ${level}_[string map {: _} $name]
  if { $ok && $key in $listed } {
    puts [format "FAIL %-22s %s, but listed as %s in signoff/pending" $name $detail $key]
    incr failures
  } elseif { $ok } {
    puts [format "PASS %-22s %s" $name $detail]
  } elseif { $key in $listed } {
    puts [format "LISTED %-20s %s (%s in signoff/pending)" $name $detail $key]
  } else {
    puts [format "FAIL %-22s %s" $name $detail]
    incr failures
  }
}

proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# TARGETS
# Utilization, core shape (height over width) and top routing layer of each
# level, as the specification gives them.
set targets [dict create \
  pwo_port    {utilization 56 aspect 0.5 layer M5} \
  honiara_pwo {utilization 52 aspect 1.6 layer M7}]
set target [dict get $targets $level]

# SETTINGS
result settings:utilization [expr { $::env(CORE_UTILIZATION) == [dict get $target utilization] }] \
  "CORE_UTILIZATION $::env(CORE_UTILIZATION)"
result settings:aspect [expr { $::env(CORE_ASPECT) == [dict get $target aspect] }] \
  "CORE_ASPECT $::env(CORE_ASPECT)"
result settings:layers [expr { $::env(MAX_ROUTING_LAYER) == [dict get $target layer] }] \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"

# UTILIZATION AT THE FLOORPLAN
# Counted on the floorplan database, whose cells are the scan netlist's.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(LEVEL_DIR)/floorplan.odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set area [expr { $area + [um [$master getWidth]] * [um [$master getHeight]] }]
}
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set utilization [expr { 100.0 * $area / ($core_width * $core_height) }]
result floorplan:utilization [expr { abs($utilization - [dict get $target utilization]) <= 1.0 }] \
  [format "%.1f %% of %.1f x %.1f um" $utilization $core_width $core_height]
set aspect [expr { $core_height / $core_width }]
result floorplan:aspect [expr { abs($aspect - [dict get $target aspect]) <= 0.02 }] \
  [format "height / width %.3f" $aspect]

# PIN SIDES
# Each port's edge follows from its name. The chains of u_port0 to u_port2
# (bits 0 to 23) leave on the west edge beside their partition.
set die [$block getDieArea]
set sides [dict create \
  pwo_port    {{port_* west} {pclk* west} {line_* east} {rfo_* east} {gnt_* east} {rel_* east}
               {fclk east} {cfg_* north} {sts_* north} {fclk_rst_n north} {scan_* south}} \
  honiara_pwo {{port* west} {pclk* west} {fab_* east} {fclk east} {axil_* south}
               {{scan_*\[[0-9]\]} west} {{scan_*\[1[0-9]\]} west} {{scan_*\[2[0-3]\]} west}
               {scan_* south} {*_rst_n south}}]
set wrong {}
set layer_index [[[$block getTech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set signal_ports 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_ports
  set name [$bterm getName]
  set expected ""
  foreach rule [dict get $sides $level] {
    if { [string match [lindex $rule 0] $name] } {
      set expected [lindex $rule 1]
      break
    }
  }
  set box [$bterm getBBox]
  if { [$box xMin] <= [$die xMin] } {
    set edge west
  } elseif { [$box xMax] >= [$die xMax] } {
    set edge east
  } elseif { [$box yMax] >= [$die yMax] } {
    set edge north
  } elseif { [$box yMin] <= [$die yMin] } {
    set edge south
  } else {
    set edge inside
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if { [[$pin_box getTechLayer] getRoutingLevel] > $layer_index } {
        lappend wrong "$name above $::env(MAX_ROUTING_LAYER)"
      }
    }
  }
  if { $edge != $expected } {
    lappend wrong "$name $edge, not $expected"
  }
}
result pins:sides [expr { [llength $wrong] == 0 }] \
  "$signal_ports ports, [llength $wrong] wrong [lrange $wrong 0 5]"

# Bit order: a bus that crosses to the data macros runs north to south.
proc bus_descends { bus } {
  set previous ""
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [regexp "^$bus\\\[(\\d+)\\\]$" [$bterm getName] -> bit] } {
      set box [$bterm getBBox]
      lappend bits [list $bit [expr { [$box yMin] + [$box yMax] }]]
    }
  }
  foreach pair [lsort -integer -index 0 $bits] {
    if { $previous != "" && [lindex $pair 1] >= $previous } {
      return 0
    }
    set previous [lindex $pair 1]
  }
  return 1
}
set bus [expr { $level == "pwo_port" ? "line_data" : "fab_wr_data" }]
result pins:bit_order [bus_descends $bus] "$bus north to south"

# MACROS
# Inside the core, clear of each other, and rows kept clear within the halo.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set problems {}
foreach macro $macros {
  set box [$macro getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend problems "[$macro getName] outside the core"
  }
  if { ![$macro isFixed] } {
    lappend problems "[$macro getName] not fixed"
  }
}
set halo [expr { round($::env(MACRO_HALO) * $dbu) }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if { [$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo &&
         [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo } {
      lappend problems "[$inst getName] inside the halo of [$macro getName]"
    }
  }
}
result macros:keep_out [expr { [llength $problems] == 0 }] \
  "[llength $macros] macros, [llength $problems] problems [lrange $problems 0 3]"

# Column order and orientation at the top: partitions west in port order with
# channels of at most 12 um, data macros in one column in bit order with their
# pins (west edge) facing west, entry macros east of them.
if { $level == "honiara_pwo" } {
  proc column { names } {
    set boxes {}
    foreach name $names {
      lappend boxes [[[ord::get_db_block] findInst $name] getBBox]
    }
    return $boxes
  }
  set order {}
  set partitions [column {u_port0 u_port1 u_port2 u_port3}]
  for { set i 1 } { $i < 4 } { incr i } {
    set upper [lindex $partitions [expr { $i - 1 }]]
    set lower [lindex $partitions $i]
    set channel [um [expr { [$upper yMin] - [$lower yMax] }]]
    if { [$upper xMin] != [$lower xMin] || $channel < 0 || $channel > 12.0 } {
      lappend order "u_port$i: channel [format %.2f $channel] um"
    }
  }
  set data [column {u_data0/u_macro u_data1/u_macro u_data2/u_macro u_data3/u_macro
                    u_data4/u_macro u_data5/u_macro u_data6/u_macro u_data7/u_macro}]
  for { set i 0 } { $i < 8 } { incr i } {
    set orient [[$block findInst u_data$i/u_macro] getOrient]
    if { $orient ni {R0 MX} } {
      lappend order "u_data$i turned $orient"
    }
    if { $i > 0 && ([[lindex $data $i] xMin] != [[lindex $data 0] xMin] ||
                    [[lindex $data $i] yMax] > [[lindex $data [expr { $i - 1 }]] yMin]) } {
      lappend order "u_data$i out of the column"
    }
  }
  foreach name {u_meta_addr/u_macro u_meta_be/u_macro} {
    if { [[[$block findInst $name] getBBox] xMin] <= [[lindex $data 0] xMax] } {
      lappend order "$name not east of the data column"
    }
  }
  result macros:columns [expr { [llength $order] == 0 }] "[llength $order] problems $order"
}

# SCAN
# Every flop but the reset synchronisers is a scan flop, and each clock's
# flops fit its declared chains.
set plain [get_cells -hierarchical -filter "ref_name =~ DFF* && ref_name !~ DFFASRHQN*"]
result scan:flops [expr { [llength $plain] == 0 }] "[llength $plain] plain flops"
set chains 0
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock count
  incr chains $count
  set flops [llength [get_cells -quiet -filter "ref_name =~ SDF*" [all_registers -clock [get_clocks $clock*]]]]
  set capacity [expr { $count * $::env(SCAN_CHAIN_LIMIT) }]
  result scan:chains:$clock [expr { $flops <= $capacity }] \
    "$flops flops in $count chains of at most $::env(SCAN_CHAIN_LIMIT)"
}
set all_flops [llength [get_cells -hierarchical -filter "ref_name =~ SDF*"]]
set counted 0
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock count
  incr counted [llength [get_cells -quiet -filter "ref_name =~ SDF*" [all_registers -clock [get_clocks $clock*]]]]
}
result scan:domains [expr { $counted == $all_flops }] "$counted of $all_flops scan flops in a declared domain"

if { $failures > 0 } {
  utl::error FLW 60 "$failures floorplan and scan checks failed"
}
