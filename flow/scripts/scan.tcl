source $::env(SCRIPT_DIR)/open.tcl

read_verilog $::env(LEVEL_DIR)/synth.v
link_design $::env(DESIGN_NAME)
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE AND TIE-OFF
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 2 "no scan_en net in $::env(DESIGN_NAME)"
}

# Every SI waits on one tie cell until the chains are stitched after placement.
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set scan_tie [odb::dbInst_create $block $tie_master scan_in_tie]
set scan_tie_net [odb::dbNet_create $block scan_in_tie_lo]
[$scan_tie findITerm $tie_pin] connect $scan_tie_net

# FLOP SWAP
# DFFHQN becomes SDFH and DFFLQN becomes SDFL of the same drive and Vt. Both
# scan flops drive only QN, exactly as the plain ones. DFFASRHQN (the reset
# synchronisers) has no scan twin and stays.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QN(x\d+)(_ASAP7_75t_\w+)$} $master_name -> edge drive flavour] } {
    if { [[$inst getMaster] isSequential] && ![string match SDF* $master_name] } {
      lappend kept "[$inst getName] $master_name"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}${drive}${flavour}]
  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}_plain
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $scan_tie_net
  odb::dbInst_destroy $inst
  incr swapped
}

# REPORT
set report [open $::env(REPORT_DIR)/scan.rpt w]
puts $report "scan flops swapped: $swapped"
puts $report "other sequential cells kept: [llength $kept]"
foreach line $kept {
  puts $report "  $line"
}
set cells 0
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  if { [regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour] } {
    incr cells
    dict incr flavours $flavour
  }
}
puts $report "standard cells: $cells"
dict for {flavour count} $flavours {
  puts $report [format "  %-3s %6d  %5.1f %%" $flavour $count [expr { 100.0 * $count / $cells }]]
}
set flops_left [llength [get_cells -hierarchical -filter "ref_name =~ DFF*Q*x* && ref_name !~ DFFASRHQN*"]]
puts $report "plain flops left: $flops_left"
close $report
if { $flops_left > 0 } {
  utl::error FLW 3 "$flops_left plain flops were not swapped"
}

write_stage scan.odb
write_verilog $::env(LEVEL_DIR)/scan.v
