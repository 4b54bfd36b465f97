# SLEW AT PARTITION PINS
# The partition's views carry no slew limit at their pins, so repair saw none
# on the wires into them and left 665 ps on scan_in[7] at u_port0 and up to
# 507 ps on gnt_entry. The kit's 320 ps is set for the whole design in the
# top's repair sessions. The SDC leaves it out, because there it would also
# hold the tied-off AXI4-Lite read data outputs, which no repair can buffer.
set_max_transition 320 [current_design]

# MACRO CLOCK OFFSET
# The memories are clocked ahead of the flops around them. The lead gives the
# flops that feed them their 50 ps hold and its 10% derate, and the read data
# loses as much hold at the flops that take it. Each value is the largest lead
# at its corner, and the memory branch is delayed until one of them is met. The
# lead shrinks to under half from SS to FF. With 110 and 65 ps the memory
# inputs kept over 40 ps of hold slack at both corners, while the read data
# drew 640 hold cells at SS after global route.
set ::macro_clock_lead 90
set ::macro_clock_lead_fast 45

# Branch buffers and delay stages are LVT like the partitions' trees.
set ::branch_buffer BUFx12f_ASAP7_75t_L
set ::root_buffer BUFx16f_ASAP7_75t_L
set ::delay_buffer BUFx2_ASAP7_75t_L
set ::divider_output_buffer BUFx4_ASAP7_75t_L
set ::phase_launch_buffer BUFx6f_ASAP7_75t_L
set ::phase_port_cell BUFx4_ASAP7_75t_L

# A BUFx2_L chain slows by 1.97 from FF to SS and the partition's pclk tree by
# 1.76, so the port branches are delayed with SLVT stages, whose ratio is near
# 1.6, and the two meet at both corners.
set ::port_delay_buffer BUFx4_ASAP7_75t_SL

# axil_phase must change after the cfg_clk registers' mean arrival plus the
# hold uncertainty and settle 139 ps later. Delay cells go ahead of its port
# buffer until its early arrival clears the hold edges of both modes by this
# margin. Global route added about 20 ps to these hold figures and took as
# much from the setup at SS, so no margin is kept at the tree.
set ::phase_hold_margin 0
set ::phase_delay_cell HB1xp67_ASAP7_75t_L

set ::held_pins {}

proc sta_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc driver_inst { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc hold_off_tree { iterm } {
  lappend ::held_pins $iterm [$iterm getNet]
  $iterm disconnect
}

proc clock_iterms { inst } {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [get_property [sta_pin $iterm] is_clock] } {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# PINS HELD OFF THE TREE
# The tree builder puts memories and partitions on one macro tree and balances
# them by insertion delay, which gives the memories no lead and the partitions'
# flops no common mean with the top's. Their clock pins, the top's pclk
# registers and the cfg_clk divider come off their nets, and finish_level_tree
# hangs them back on branches of their own.
set block [ord::get_db_block]
set memory_masters {}
foreach lib_cell [get_lib_cells -filter is_memory */*] {
  lappend memory_masters [get_name $lib_cell]
}
set ::memories {}
set ::partitions {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { [[$inst getMaster] getName] in $memory_masters } {
    lappend ::memories $inst
  } else {
    lappend ::partitions $inst
  }
}

foreach inst $::memories {
  foreach iterm [clock_iterms $inst] {
    hold_off_tree $iterm
  }
}

# Each partition's fclk pin comes off the tree. Its pclk pin stays as the
# only sink of its root, and the top's registers on that clock come off.
foreach inst $::partitions {
  hold_off_tree [$inst findITerm fclk]
  set clock [get_property [sta_pin [$inst findITerm pclk]] clocks]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { ![[[$iterm getInst] getMaster] isBlock] } {
      hold_off_tree $iterm
    }
  }
}

# The register behind a partition pin, through any buffers and inverters.
proc pin_register { iterm } {
  set inst [driver_inst [$iterm getNet]]
  while { $inst != "NULL" && ![[$inst getMaster] isSequential] } {
    set inputs {}
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] != "NULL" } {
        lappend inputs $input
      }
    }
    if { [llength $inputs] != 1 } {
      return NULL
    }
    set inst [driver_inst [[lindex $inputs 0] getNet]]
  }
  return $inst
}

# FCLK MUX BESIDE ITS PIN
# The placer left the scan clock mux between the fclk and scan_clk pins, and
# the fclk port then drove a long wire into it. The mux goes beside the fclk
# pin, and the root buffer that finish_level_tree puts on its output drives
# that wire instead of the mux's weak AO22.
set fclk_port [[ord::get_db_block] findBTerm fclk]
set ::fclk_mux NULL
foreach iterm [[$fclk_port getNet] getITerms] {
  set ::fclk_mux [$iterm getInst]
}
if { $::fclk_mux == "NULL" } {
  utl::error FLW 63 "the fclk port drives no cell"
}
set pin_box [$fclk_port getBBox]
set core [[ord::get_db_block] getCoreArea]
$::fclk_mux setLocation [expr { [$core xMax] - 4 * [[$::fclk_mux getMaster] getWidth] }] [$pin_box yMin]
$::fclk_mux setPlacementStatus PLACED

# A moved mux takes the inverter on its select with it, or the inverter's
# weak output drives the whole distance (322 ps at SS on the fclk mux).
proc move_select_inverter { mux } {
  foreach driver [[[$mux findITerm A2] getNet] getITerms] {
    if { [$driver isOutputSignal] } {
      lassign [$mux getLocation] mux_x mux_y
      [$driver getInst] setLocation [expr { $mux_x - [[[$driver getInst] getMaster] getWidth] }] $mux_y
      [$driver getInst] setPlacementStatus PLACED
    }
  }
}

move_select_inverter $::fclk_mux

# The root, divider and local buffers all go on the mux output's spot, and
# the legalizer at the end of the stage then took the mux itself 46 um from
# the pin, and 68 um in one trial, where every fclk latency came 20 ps later.
# The mux is legalized now and held there.
detailed_placement
$::fclk_mux setPlacementStatus FIRM

# CFG_CLK DIVIDER
# The cells from the cfg_clk source back to the register that drives it,
# through the clock mux, the inverter and any repair buffers. The register is
# the first cell with a clock at its input.
proc divider_chain { inst depth } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set cell [$driver getInst]
      if { [llength [clock_iterms $cell]] > 0 } {
        return [list $inst $cell]
      }
      if { $depth > 0 } {
        set found [divider_chain $cell [expr { $depth - 1 }]]
        if { [llength $found] > 0 } {
          return [concat [list $inst] $found]
        }
      }
    }
  }
  return {}
}

set source [lindex [get_property [get_clocks cfg_clk] sources] 0]
set chain [divider_chain [[sta::sta_to_db_pin $source] getInst] 4]
if { [llength $chain] == 0 } {
  utl::error FLW 60 "no register drives the cfg_clk source [get_full_name $source]"
}
set ::divider [lindex $chain end]
set ::divider_cells {}
hold_off_tree [$::divider findITerm CLK]

# The placer leaves the divider where axil_phase pulls it and the cfg_clk mux
# by the scan pins, so the divided clock crossed the die twice through repair
# buffers. The chain is moved to the middle of the cfg_clk registers, where the
# tree starts, its buffers are taken out, and the divider gets its fclk on a
# branch of its own.
proc bypass_buffer { inst } {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set x 0
set y 0
set registers [all_registers -clock cfg_clk -cells]
foreach register $registers {
  lassign [[sta::sta_to_db_inst $register] getLocation] register_x register_y
  incr x $register_x
  incr y $register_y
}
set x [expr { $x / [llength $registers] }]
set y [expr { $y / [llength $registers] }]

# The registers' middle fell in a 12 um channel between two partitions, and
# the repeater that the divider's branch put 80 um from the register stood
# inside a partition, so the legalizer moved it 18 um east and left the
# register 97 um of wire from it (66.3 ps of clock slew at TT at sign-off, 60
# allowed). The divider stays east of the partitions' column.
set column_east 0
foreach inst $::partitions {
  set column_east [expr { max($column_east, [[$inst getBBox] xMax]) }]
}
set x [expr { max($x, $column_east + 2 * [[ord::get_db_block] getDbUnitsPerMicron]) }]
foreach inst $chain {
  if { [get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer] } {
    bypass_buffer $inst
  } else {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::divider_cells $inst
  }
}
move_select_inverter [lindex $chain 0]

# The divider's clock-to-output and its inverter sit ahead of every cfg_clk
# register, so both take their strongest LVT size.
set db [ord::get_db]
$::divider swapMaster [$db findMaster [regsub {x\d+_ASAP7_75t_\w+$} [[$::divider getMaster] getName] x4_ASAP7_75t_L]]
foreach inst $::divider_cells {
  if { [get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_inverter] } {
    $inst swapMaster [$db findMaster INVx3_ASAP7_75t_L]
  }
}

# The fclk and cfg_clk muxes come as RVT from their wrapper and took 60 and
# 40 ps at SS, ahead of every cfg_clk register. Both are swapped to SLVT,
# which brings the cfg_clk insertion under its limit.
foreach inst [list $::fclk_mux [lindex $chain 0]] {
  $inst swapMaster [$db findMaster [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] _ASAP7_75t_SL]]
}

# LOCAL BRANCHES
# The registers that placement puts beside each partition (line_accept and
# the fclk reset copy) come off the tree, and so does the fclk reset chain
# (synchroniser, capture and delay flops) beside the divider. The builder
# reached both through its sparse tree of ungated flops: line_accept[0] missed
# the port register skew limit at sign-off (51.6 ps from the mean, 44.5
# allowed), and the reset synchroniser, which takes fclk_rst_n, came 36 ps
# after the mean at global route. Each group gets a branch of one buffer
# beside it, delayed to the fclk mean, so that its wires stay short and its
# delay sits in cells. The rel_free register of the southern partition stood
# 115 um from its leaf at the 5ae8dfc build and was the top's latest fclk flop
# (87.2 ps of skew against 80), so rel_free joins the group.
set ::local_groups {}
foreach inst $::partitions {
  set group {}
  foreach pin_name {line_accept fclk_rst_n rel_free} {
    set register [pin_register [$inst findITerm $pin_name]]
    if { $register == "NULL" } {
      utl::error FLW 85 "no register drives [$inst getName]/$pin_name through single-input cells"
    }
    lappend group [$register findITerm CLK]
  }
  lappend ::local_groups $group
}

set copies {}
foreach group $::local_groups {
  lappend copies [[lindex $group 1] getInst]
}
set group {}
foreach cell [all_registers -clock fclk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if { [string match u_clocks/* [$inst getName]] && [$inst getName] != [$::divider getName] && $inst ni $copies } {
    lappend group [$inst findITerm CLK]
  }
}
lappend ::local_groups $group

foreach group $::local_groups {
  foreach iterm $group {
    hold_off_tree $iterm
  }
}

# REPEATERS
# Buffers go into the wire ahead of a pin until no stretch from a driver is
# longer than the distance given, measured from the pin backwards.
set ::repeater_distance 80

set ::partition_repeater_distance 40

# Percent of the slew limit kept free by the repair after the tree.
set ::slew_margin 20

proc repeat_wire { iterm limit name } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  while { 1 } {
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      }
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$iterm getAvgXY] found load_x load_y
    set distance [expr { (abs($load_x - $driver_x) + abs($load_y - $driver_y)) / double($dbu) }]
    if { $distance <= $limit } {
      return
    }
    set step [expr { $limit / $distance }]
    set x [expr { ($load_x + ($driver_x - $load_x) * $step) / $dbu }]
    set y [expr { ($load_y + ($driver_y - $load_y) * $step) / $dbu }]
    set buffer [insert_buffer -buffer_cell $::branch_buffer -load_pins [sta_pins [list $iterm]] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net]
    set iterm [[sta::sta_to_db_inst $buffer] findITerm A]
  }
}

# MEASUREMENT
# Mean of the early and late rise arrival at one corner, over a set of pins.
proc clock_arrival { pins corner } {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set times {}
    foreach side {min max} {
      set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { [regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> path_corner]
             && $path_corner == $corner } {
          lappend times [$path arrival]
        }
      }
      $paths finish
    }
    set sum [expr { $sum + ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 }]
  }
  return [sta::time_sta_ui [expr { $sum / [llength $pins] }]]
}

# A partition's internal tree, the mean arrival at its flops, which its views
# stage writes beside each view. The fast view is named as the slow one.
proc view_latency { pin_name corner } {
  set lib [string map [list _slow.lib _$corner.lib] [lindex $::env(BLOCK_LIBS) 0]]
  set stream [open [file rootname $lib].latency]
  set lines [split [read $stream] \n]
  close $stream
  foreach line $lines {
    if { [lindex $line 0] == $pin_name } {
      return [lindex $line 1]
    }
  }
  utl::error FLW 120 "no $pin_name latency beside $lib"
}

# The memories' arrival past their latest allowed time, the larger at either
# corner, so that one delay branch serves both limits.
proc memory_overshoot { pins slow_limit fast_limit } {
  return [expr { max([clock_arrival $pins slow] - $slow_limit, [clock_arrival $pins fast] - $fast_limit) }]
}

# With both corners loaded, OpenSTA gives a divided clock the fast corner's
# early and the slow corner's late source latency at either corner. Only the
# slow late and the fast early arrival are right, so the mean at the cfg_clk
# registers is taken from those and the 5% derates.
proc cfg_clock_mean { corner } {
  return [divided_arrival [all_registers -clock cfg_clk -clock_pins] $corner]
}

proc divided_arrival { pins corner } {
  sta::worst_slack_cmd max
  set side [dict get {slow max fast min} $corner]
  set sum 0.0
  set count 0
  foreach pin $pins {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) \S+ cfg_clk \^ \(clock prop} [$path tag] -> path_corner]
           && $path_corner == $corner } {
        set sum [expr { $sum + [$path arrival] }]
        incr count
      }
    }
    $paths finish
  }
  set scale [dict get {slow 0.952 fast 1.053} $corner]
  return [sta::time_sta_ui [expr { $scale * $sum / $count }]]
}

# Earliest or latest data arrival at a pin at one corner, either edge.
proc data_arrival { pin corner side } {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set times {}
  foreach edge {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) } [$path tag] -> path_corner] && $path_corner == $corner
           && ![string match "*(clock*" [$path tag]] } {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]
}

proc sta_pins { iterms } {
  set pins {}
  foreach iterm $iterms {
    lappend pins [sta_pin $iterm]
  }
  return $pins
}

proc location { iterms } {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr { $x + $pin_x }]
    set y [expr { $y + $pin_y }]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $iterms]
  return [list [expr { $x / $count / $dbu }] [expr { $y / $count / $dbu }]]
}

# BRANCHES
# A branch takes its loads, sorted north to south, in groups of at most
# fanout, puts a buffer at the middle of each group, and repeats on those
# buffers until one is left. It returns that buffer's input.
proc build_branch { name iterms fanout } {
  set level 0
  while { $level == 0 || [llength $iterms] > 1 } {
    set sorted [lsort -command compare_north $iterms]
    set groups [expr { int(ceil([llength $sorted] / double($fanout))) }]
    set size [expr { int(ceil([llength $sorted] / double($groups))) }]
    set inputs {}
    for { set first 0 } { $first < [llength $sorted] } { incr first $size } {
      set group [lrange $sorted $first [expr { $first + $size - 1 }]]
      set buffer [insert_buffer -buffer_cell $::branch_buffer -load_pins [sta_pins $group] \
        -location [location $group] -buffer_name ${name}_${level} -net_name ${name}_${level}_net]
      lappend inputs [[sta::sta_to_db_inst $buffer] findITerm A]
    }
    set iterms $inputs
    incr level
  }
  return [lindex $iterms 0]
}

proc compare_north { a b } {
  set ay [lindex [$a getAvgXY] 2]
  set by [lindex [$b getAvgXY] 2]
  return [expr { $ay < $by ? 1 : ($ay > $by ? -1 : 0) }]
}

# Delay stages go in front of a branch until the measured arrival is within
# half a stage of the target.
proc delay_branch { name heads target measure { cell "" } } {
  if { $cell == "" } {
    set cell $::delay_buffer
  }
  set stages 0
  set step 15.0
  set arrival [{*}$measure]
  while { $arrival < $target - $step / 2 } {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [sta_pins $heads] \
      -location [location $heads] -buffer_name ${name}_delay -net_name ${name}_delay_net]
    set heads [list [[sta::sta_to_db_inst $buffer] findITerm A]]
    set later [{*}$measure]
    set step [expr { $later - $arrival }]
    set arrival $later
    incr stages
    if { $stages > 40 } {
      utl::error FLW 61 "$name needs more than 40 delay stages to reach $target ps"
    }
  }
  utl::info FLW 62 [format "%s: %d delay stages, %.1f ps for %.1f ps" $name $stages $arrival $target]
}

proc restore { iterms } {
  foreach {iterm net} $::held_pins {
    if { $iterm in $iterms } {
      $iterm connect $net
    }
  }
}

# SCAN CLOCK
# Mean of the early and late rise arrival of one clock at one corner, over a
# set of pins.
proc clock_mean { clock pins corner } {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin $pins {
    set times {}
    foreach side {min max} {
      set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { [regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner path_clock]
             && $path_corner == $corner && $path_clock == $clock } {
          lappend times [$path arrival]
        }
      }
      $paths finish
    }
    if { [llength $times] > 0 } {
      set sum [expr { $sum + ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 68 "$clock reaches none of [llength $pins] pins at $corner"
  }
  return [sta::time_sta_ui [expr { $sum / $count }]]
}

# In shift, the registers behind one root at one corner. The cfg_clk mux
# output carries the generated clock, which stops scan_clk there, so that root
# is its scan input, the fclk mux's own delay and the cfg_clk tree below it.
proc scan_root_arrival { root corner } {
  lassign $root mux registers tree_latency
  if { $tree_latency == "" } {
    return [clock_mean scan_probe $registers $corner]
  }
  set fclk_input [sta_pins [list [$::fclk_mux findITerm B1]]]
  set fclk_output [sta_pins [list [$::fclk_mux findITerm Y]]]
  set mux_delay [expr { [clock_mean scan_probe $fclk_output $corner] - [clock_mean scan_probe $fclk_input $corner] }]
  set input [sta_pins [list [$mux findITerm B1]]]
  return [expr { [clock_mean scan_probe $input $corner] + $mux_delay + [dict get $tree_latency $corner] }]
}

# scan_clk drove the six muxes on one bare net from the south edge, so in
# shift the pclk roots got it about 300 ps after the fclk root and every port
# input missed hold by as much. The muxes get a tree of their own, and each
# scan input is delayed until its registers meet the latest root at SS, so
# that shift sees one balanced clock. It is timed with a clock on the port
# and the muxes switched to it for the measurement alone.
proc build_scan_tree { port_branches } {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_clk]
  set scan_inputs {}
  foreach iterm [[$port getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend scan_inputs $iterm
    }
  }

  # The registers behind each root, and the cfg_clk tree's own latency.
  set roots {}
  foreach iterm $scan_inputs {
    set mux [$iterm getInst]
    set clock [get_name [lindex [get_property [sta_pin [$mux findITerm Y]] clocks] 0]]
    if { $clock == "cfg_clk" } {
      set output [sta_pins [list [$mux findITerm Y]]]
      set tree_latency {}
      foreach corner {slow fast} {
        dict set tree_latency $corner [expr { [cfg_clock_mean $corner] - [divided_arrival $output $corner] }]
      }
      lappend roots [list $mux {} $tree_latency]
    } elseif { $clock == "fclk" } {
      set registers {}
      foreach pin [all_registers -clock fclk -clock_pins] {
        if { ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
          lappend registers $pin
        }
      }
      lappend roots [list $mux $registers {}]
    } else {
      foreach {pin registers head} $port_branches {
        if { [get_name [get_property [sta_pin $pin] clocks]] == $clock } {
          lappend roots [list $mux [sta_pins $registers] {} [[$pin getInst] findITerm fclk] $pin]
        }
      }
    }
  }

  # TREE
  set head [build_branch scan_clock $scan_inputs 2]
  set pin_box [$port getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  insert_buffer -buffer_cell $::branch_buffer -load_pins [sta_pins [list $head]] \
    -location [list [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu }] [expr { [$core yMin] / double($dbu) }]] \
    -buffer_name scan_clock_input -net_name scan_clock_input_net

  # The input buffer stands at the south edge and the tree's head among the
  # muxes, 250 um away, which gave 580 ps of slew at SS on one wire.
  repeat_wire $head $::repeater_distance scan_clock_repeater

  # SHIFT FOR THE MEASUREMENT
  set_case_analysis 1 [get_ports scan_mode]
  unset_case_analysis [get_ports scan_clk]
  create_clock -name scan_probe -period 10000 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_probe]
  estimate_parasitics -placement

  # The fclk and cfg_clk roots meet at SS. Each port root then brings its
  # partition's pclk pin to that partition's fclk pin at FF, because the
  # partition's own shift timing clocks both pins together and its crossings
  # from pclk to fclk flops have no margin for a lead. Both pins are measured
  # themselves: measured at the top's pclk registers, the view's pclk latency
  # after the pin, the pins of u_port2 came 41 ps apart after routing. The
  # stages are SLVT, as on the port branches, so that the pins stay together
  # at SS too: with BUFx2 stages the pclk pin of u_port3 was 3 ps ahead at FF
  # and 42 ps behind at SS.
  set target 0.0
  foreach root $roots {
    set target [expr { max($target, [scan_root_arrival $root slow]) }]
  }
  set port_roots {}
  foreach root $roots {
    set mux [lindex $root 0]
    if { [lindex $root 1] != {} && $mux != $::fclk_mux } {
      lappend port_roots $root
      continue
    }
    set name scan_[regsub -all {[^A-Za-z0-9]+} [$mux getName] _]
    delay_branch $name [list [$mux findITerm B1]] $target [list scan_root_arrival $root slow]
  }
  foreach root $port_roots {
    lassign $root mux registers tree_latency fclk_pin pclk_pin
    set port_target [clock_mean scan_probe [sta_pins [list $fclk_pin]] fast]
    set name scan_[regsub -all {[^A-Za-z0-9]+} [$mux getName] _]
    delay_branch $name [list [$mux findITerm B1]] $port_target \
      [list clock_mean scan_probe [sta_pins [list $pclk_pin]] fast] $::port_delay_buffer
    utl::info FLW 136 [format "scan clock at %s: %.1f ps at pclk and %.1f ps at fclk, FF" \
      [[$pclk_pin getInst] getName] [clock_mean scan_probe [sta_pins [list $pclk_pin]] fast] \
      [clock_mean scan_probe [sta_pins [list $fclk_pin]] fast]]
  }
  foreach root $roots {
    utl::info FLW 67 [format "scan clock behind %s: %.1f ps at SS and %.1f ps at FF" \
      [[lindex $root 0] getName] [scan_root_arrival $root slow] [scan_root_arrival $root fast]]
  }

  delete_clock [get_clocks scan_probe]
  set_case_analysis 0 [get_ports scan_clk]
  set_case_analysis 0 [get_ports scan_mode]
  estimate_parasitics -placement
}

# STRAGGLERS
# The builder placed the leaf buffers of the ungated fclk flops and of cfg_clk
# where the partitions and macros left room, and some leaves reached flops up
# to 110 um away (168 ps of clock slew at TT on line_accept[3], 60 allowed).
# Flops further than this from their leaf buffer, or across a macro or a
# partition from it, get a buffer of their own beside them, fed from the leaf
# buffer's input so that they stay at the leaf's level. A leaf wire across the
# data macros gave 93 ps at TT after global route.
set ::straggler_distance 40

# A sparse branch of the ungated flops is one wire from sink to sink, not a
# cluster around its buffer: clknet_3_5__leaf_fclk_root_regs, one BUFx16f at
# (136, 189) um with eight flops from y = 152 to 199 um and none over 40 um
# away, gave its four southern flops 76.8 ps of clock slew at TT at sign-off
# (60 allowed, runs/rebuild_new_machine.rst). On a leaf of this many sinks or
# fewer the distance is shorter.
set ::sparse_leaf_sinks 8
set ::sparse_straggler_distance 30

proc crosses_block { x1 y1 x2 y2 } {
  foreach inst [concat $::partitions $::memories] {
    set box [$inst getBBox]
    if { min($x1, $x2) < [$box xMax] && max($x1, $x2) > [$box xMin]
         && min($y1, $y2) < [$box yMax] && max($y1, $y2) > [$box yMin] } {
      return 1
    }
  }
  return 0
}

proc split_stragglers { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set leaves {}
  foreach net [$block getNets] {
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { ![string match clkbuf_* [[$iterm getInst] getName]] } {
        lappend sinks $iterm
      }
    }
    if { $driver == "NULL" || ![string match clkbuf_* [[$driver getInst] getName]] } {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    if { [llength $sinks] <= $::sparse_leaf_sinks } {
      set limit [expr { $::sparse_straggler_distance * $dbu }]
    } else {
      set limit [expr { $::straggler_distance * $dbu }]
    }
    set far {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      if { abs($x - $driver_x) + abs($y - $driver_y) > $limit || [crosses_block $x $y $driver_x $driver_y] } {
        lappend far $iterm
      }
    }
    if { [llength $far] > 0 } {
      lappend leaves $driver $far $limit
    }
  }

  set buffers 0
  set moved 0
  foreach {driver far limit} $leaves {
    set cell [[[$driver getInst] getMaster] getName]
    set input_net [[[$driver getInst] findITerm A] getNet]
    while { [llength $far] > 0 } {
      lassign [[lindex $far 0] getAvgXY] found first_x first_y
      set group {}
      set rest {}
      foreach iterm $far {
        lassign [$iterm getAvgXY] found x y
        if { abs($x - $first_x) + abs($y - $first_y) <= $limit / 2 } {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      set buffer [insert_buffer -buffer_cell $cell -load_pins [sta_pins $group] -location [location $group] \
        -buffer_name clock_straggler -net_name clock_straggler_net]
      set input [[sta::sta_to_db_inst $buffer] findITerm A]
      $input disconnect
      $input connect $input_net
      set far $rest
      incr buffers
      incr moved [llength $group]
    }
  }
  utl::info FLW 69 "$moved flops far from their leaf buffer, $buffers buffers"
}

# UNGATED FLOPS
# The builder puts delay buffers ahead of its tree of the ungated fclk flops
# (about 110) to meet its gated branches, and these flops came out 30 to 38 ps
# after the fclk mean at SS, after the tree and after global route alike. The
# inputs that they take from fab_wr_ready and fab_req_ready then drew hold
# cells, which cost the clock gates' enables their setup. Delay buffers come
# out until the group is within half a buffer of the mean.
proc balance_ungated { } {
  set root NULL
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match clkbuf_regs_*fclk* [$inst getName]] } {
      set root $inst
    }
  }
  if { $root == "NULL" } {
    utl::error FLW 87 "no root of the ungated fclk flops"
  }

  set pins {}
  set nets [list [[$root getFirstOutput] getNet]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        continue
      } elseif { [[$inst getMaster] isSequential] } {
        lappend pins [sta_pin $iterm]
      } elseif { [$inst getFirstOutput] != "NULL" && [[$inst getFirstOutput] getNet] != "NULL" } {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }

  set removed 0
  set offset [ungated_offset $pins]
  while { 1 } {
    set delay [driver_inst [[$root findITerm A] getNet]]
    if { $delay == "NULL" || ![string match delaybuf_* [$delay getName]] } {
      break
    }
    set step 0.0
    foreach corner {slow fast} {
      set step [expr { $step + ([clock_arrival [list [sta_pin [$delay findITerm Y]]] $corner] \
        - [clock_arrival [list [sta_pin [$delay findITerm A]]] $corner]) / 2 }]
    }
    if { $offset < $step / 2 } {
      break
    }
    bypass_buffer $delay
    estimate_parasitics -placement
    set offset [ungated_offset $pins]
    incr removed
  }
  if { $offset < 0 } {
    delay_branch clock_ungated [list [$root findITerm A]] 0.0 [list ungated_offset $pins]
  }
  utl::info FLW 88 [format "ungated flops: %d of the builder's delay buffers out, %.1f ps from the fclk mean at SS\
    and %.1f ps at FF" $removed [expr { [clock_arrival $pins slow] - [mean_clock_arrival fclk slow] }] \
    [expr { [clock_arrival $pins fast] - [mean_clock_arrival fclk fast] }]]
}

# The group's offset from the fclk mean over both corners. Balanced at SS
# alone it came 15 ps late at SS and 21 ps at FF after global route, and the
# fabric inputs into it then drew shift hold cells that cost their func setup.
proc ungated_offset { pins } {
  set sum 0.0
  foreach corner {slow fast} {
    set sum [expr { $sum + [clock_arrival $pins $corner] - [mean_clock_arrival fclk $corner] }]
  }
  return [expr { $sum / 2 }]
}

# The partitions' flops at one corner, their fclk pins' mean arrival plus
# the view's latency, and the top's fclk flops against them over both corners.
proc partition_flops { pins corner } {
  return [expr { [clock_arrival [sta_pins $pins] $corner] + [view_latency fclk $corner] }]
}

proc fabric_offset { pins } {
  set sum 0.0
  foreach corner {slow fast} {
    set sum [expr { $sum + [mean_clock_arrival fclk $corner] - [partition_flops $pins $corner] }]
  }
  return [expr { $sum / 2 }]
}

proc fabric_lag { pins } {
  return [expr { -[fabric_offset $pins] }]
}

proc finish_level_tree { } {
  set_propagated_clock [all_clocks]
  split_stragglers

  # The builder's tree starts at these pins on the fclk root.
  set root [dict get $::held_pins [[lindex $::partitions 0] findITerm fclk]]
  set tree_heads {}
  foreach iterm [$root getITerms] {
    if { [$iterm isInputSignal] } {
      lappend tree_heads $iterm
    }
  }

  # BRANCHES
  # Each group goes back on its root and gets its branch at once, so the root
  # never drives the bare pins.
  set port_branches {}
  foreach inst $::partitions {
    set pin [$inst findITerm pclk]
    set registers {}
    foreach {iterm net} $::held_pins {
      if { $net == [$pin getNet] } {
        lappend registers $iterm
      }
    }
    restore $registers
    set clock [get_name [get_property [sta_pin $pin] clocks]]
    lappend port_branches $pin $registers [build_branch clock_$clock $registers 4]
  }

  # Each partition's fclk pin gets a buffer of its own beside it. Two pins on
  # one buffer 75 um apart read 75 ps of slew at the pins after placement and
  # 112 to 180 ps after global route, which moved the partitions' flops 16 to
  # 47 ps later than the tree had balanced them.
  set partition_pins {}
  foreach inst $::partitions {
    lappend partition_pins [$inst findITerm fclk]
  }
  restore $partition_pins
  set partition_leaves {}
  foreach iterm $partition_pins {
    set buffer [insert_buffer -buffer_cell $::branch_buffer -load_pins [sta_pins [list $iterm]] \
      -location [location [list $iterm]] -buffer_name clock_partition_leaf -net_name clock_partition_leaf_net]
    lappend partition_leaves [[sta::sta_to_db_inst $buffer] findITerm A]
  }
  set partition_head [build_branch clock_partition $partition_leaves 2]

  # The branch runs 230 um along the partitions' east edges through the line
  # bus channel. Global route took its trunk 70 % longer than placed, and the
  # pins 65 to 83 ps later than the tree had balanced them, against 6 ps for
  # the top's own tree. Repeaters keep its delay in cells.
  set group_inputs {}
  foreach leaf $partition_leaves {
    set input [[driver_inst [$leaf getNet]] findITerm A]
    if { $input ni $group_inputs } {
      lappend group_inputs $input
    }
  }
  foreach iterm [concat $group_inputs $partition_leaves] {
    repeat_wire $iterm $::partition_repeater_distance clock_partition_repeater
  }

  # The local branches share one buffer at the root, so that their long
  # wires do not load the root buffer and slow every other branch.
  set local_heads {}
  foreach group $::local_groups {
    restore $group
    lappend local_heads [build_branch clock_local $group [llength $group]]
  }
  lassign [location [list [$root getFirstOutput]]] root_x root_y
  insert_buffer -buffer_cell $::root_buffer -load_pins [sta_pins $local_heads] -location [list $root_x $root_y] \
    -buffer_name clock_local_root -net_name clock_local_root_net

  set memory_pins {}
  foreach inst $::memories {
    lappend memory_pins {*}[clock_iterms $inst]
  }
  restore $memory_pins
  set memory_head [build_branch clock_memory $memory_pins 4]

  # The divider's branch is a buffer at the root and repeaters along the
  # wire. One buffer halfway drove 120 um and gave 225 ps of clock slew at TT
  # after global route.
  set divider_pin [$::divider findITerm CLK]
  restore [list $divider_pin]
  lassign [location [list [$root getFirstOutput]]] root_x root_y
  set buffer [insert_buffer -buffer_cell $::branch_buffer -load_pins [sta_pins [list $divider_pin]] \
    -location [list $root_x $root_y] -buffer_name clock_divider -net_name clock_divider_net]
  set divider_head [[sta::sta_to_db_inst $buffer] findITerm A]
  repeat_wire $divider_pin $::repeater_distance clock_divider

  # DIVIDER OUTPUT
  # QN drives the cfg_clk inverter, axil_phase, the divider's own feedback and
  # the next flop of its scan chain. axil_phase takes a chain of its own
  # straight from QN, and one buffer beside the register takes the feedback
  # and the chain hop. The hop starts about 200 ps ahead of the fclk flops, so
  # hold repair puts its cells after that buffer and never on the way to the
  # port.
  set clock_input [[lindex $::divider_cells end-1] findITerm A]
  set qn_net [$clock_input getNet]
  set port_net [[[ord::get_db_block] findBTerm axil_phase] getNet]
  set ::phase_port_buffer [driver_inst $port_net]
  set inst [driver_inst [[$::phase_port_buffer findITerm A] getNet]]
  while { $inst != $::divider } {
    if { ![get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer] } {
      utl::error FLW 84 "[$inst getName] between the divider and the axil_phase port buffer is not a buffer"
    }
    set next [driver_inst [[$inst findITerm A] getNet]]
    bypass_buffer $inst
    set inst $next
  }

  set phase_input [$::phase_port_buffer findITerm A]
  set others {}
  foreach iterm [$qn_net getITerms] {
    if { [$iterm isInputSignal] && $iterm != $clock_input && $iterm != $phase_input } {
      lappend others $iterm
    }
  }
  insert_buffer -buffer_cell $::divider_output_buffer -load_pins [sta_pins $others] \
    -location [location [list $divider_pin]] -buffer_name divider_output -net_name divider_output_net
  insert_buffer -buffer_cell $::phase_launch_buffer -load_pins [sta_pins [list $phase_input]] \
    -location [location [list $divider_pin]] -buffer_name axil_phase_launch -net_name axil_phase_launch_net
  $::phase_port_buffer swapMaster [[ord::get_db] findMaster $::phase_port_cell]

  # ROOT BUFFER
  # Every fclk branch but the divider's now hangs on the mux output, which one
  # strong buffer beside the mux drives in its place. The divider's branch
  # stays ahead of that buffer and its load, which cost cfg_clk about 40 ps of
  # its 420 ps insertion.
  set mux_output [$::fclk_mux getFirstOutput]
  set branch_heads {}
  foreach iterm [[$mux_output getNet] getITerms] {
    if { [$iterm isInputSignal] && $iterm != $divider_head } {
      lappend branch_heads $iterm
    }
  }
  insert_buffer -buffer_cell $::root_buffer -load_pins [sta_pins $branch_heads] \
    -location [location [list $mux_output]] -buffer_name clock_root -net_name clock_root_net
  estimate_parasitics -placement

  # PORT CLOCKS
  # Each partition's pclk pin sits alone on its root beside the port pins, and
  # the top's registers on that clock (the port's reset synchronisers) are
  # delayed to the partition's port registers. A chain of BUFx2 speeds up more
  # from SS to FF than the partition's tree, so it is balanced at FF, where
  # every port input's hold is decided. At SS it then ends about 30 ps late,
  # which only the port inputs' setup sees.
  set pclk_latency [view_latency pclk fast]
  foreach {pin registers head} $port_branches {
    set clock [get_name [get_property [sta_pin $pin] clocks]]
    set target [expr { [clock_arrival [list [sta_pin $pin]] fast] + $pclk_latency }]
    delay_branch clock_$clock [list $head] $target [list clock_arrival [sta_pins $registers] fast] \
      $::port_delay_buffer
  }

  # PARTITION PINS
  # The four pins meet the latest of them at SS, with delay stages beside each
  # pin, so that the copies' flops share one insertion.
  set latest 0.0
  foreach iterm $partition_pins {
    set latest [expr { max($latest, [clock_arrival [sta_pins [list $iterm]] slow]) }]
  }
  foreach iterm $partition_pins leaf $partition_leaves {
    delay_branch clock_partition_pin [list $leaf] $latest [list clock_arrival [sta_pins [list $iterm]] slow] \
      $::port_delay_buffer
  }

  # FABRIC CLOCK
  # The top's fclk flops and the partitions' flops, at their pins plus the
  # view's latency, meet at one mean: whichever branch comes early is delayed.
  # The top's tree slows more from FF to SS than the partitions' pins and
  # trees, so balanced at SS alone the top's flops came 26 to 58 ps early at
  # FF. The offset is taken as the mean of both corners, which splits it
  # between them, and the delay stages are SLVT, whose ratio between the
  # corners is the lowest. The memories then lead the top's mean.
  if { [fabric_offset $partition_pins] < 0 } {
    delay_branch clock_fabric $tree_heads 0.0 [list fabric_offset $partition_pins] $::port_delay_buffer
  } else {
    delay_branch clock_partition [list $partition_head] 0.0 [list fabric_lag $partition_pins] $::port_delay_buffer
  }
  foreach corner {slow fast} {
    utl::info FLW 89 [format "top fclk flops at %s: %.1f ps, partition flops %.1f ps" $corner \
      [mean_clock_arrival fclk $corner] [partition_flops $partition_pins $corner]]
  }

  balance_ungated

  # The local branches meet that mean too.
  foreach group $::local_groups head $local_heads {
    delay_branch clock_local [list $head] [mean_clock_arrival fclk slow] [list clock_arrival [sta_pins $group] slow]
    utl::info FLW 86 [format "local branch of %s: %.1f ps from the fclk mean at SS and %.1f ps at FF" \
      [[[lindex $group 0] getInst] getName] \
      [expr { [clock_arrival [sta_pins $group] slow] - [mean_clock_arrival fclk slow] }] \
      [expr { [clock_arrival [sta_pins $group] fast] - [mean_clock_arrival fclk fast] }]]
  }

  set slow_limit [expr { [mean_clock_arrival fclk slow] - $::macro_clock_lead }]
  set fast_limit [expr { [mean_clock_arrival fclk fast] - $::macro_clock_lead_fast }]
  delay_branch clock_memory [list $memory_head] 0.0 \
    [list memory_overshoot [sta_pins $memory_pins] $slow_limit $fast_limit]
  foreach corner {slow fast} {
    utl::info FLW 64 [format "memory lead at %s: %.1f ps" $corner \
      [expr { [mean_clock_arrival fclk $corner] - [clock_arrival [sta_pins $memory_pins] $corner] }]]
  }

  # AXIL_PHASE
  # The launch and the cfg_clk tree share the path up to the divider's output,
  # whose 10% early-late spread the hold check gives back. In shift the port
  # is held against the mean of every flop on scan_clk, about the fclk mean,
  # which the divider leads by some 270 ps, so the chain must reach past that
  # mean too. There the early derate on the reference register and the shared
  # path that the check gives back take about a tenth off the mean, which
  # matched an SS and an FF session of their own within 5 ps. The SS estimate
  # of the functional hold takes cfg_clk's nominal mean and came out 30 ps
  # under such a session, so FF decides there.
  set phase_pin [sta::get_port_pin [get_ports axil_phase]]
  set divider_output [sta_pin [$::divider getFirstOutput]]
  set stages 0
  while { 1 } {
    foreach corner {slow fast} {
      set shared [expr { 0.1 * [data_arrival $divider_output $corner min] / 0.95 }]
      set slack_$corner [expr { [data_arrival $phase_pin $corner min] - [cfg_clock_mean $corner] - 10 + $shared }]
      set shift_$corner [expr { [data_arrival $phase_pin $corner min] - 0.9 * [mean_clock_arrival fclk $corner] - 10 }]
    }
    if { min($slack_fast, $shift_slow, $shift_fast) >= $::phase_hold_margin } {
      break
    }
    set head [$::phase_port_buffer findITerm A]
    insert_buffer -buffer_cell $::phase_delay_cell -load_pins [sta_pins [list $head]] \
      -location [location [list $head]] -buffer_name axil_phase_delay -net_name axil_phase_delay_net
    incr stages
    if { $stages > 20 } {
      utl::error FLW 65 "axil_phase needs more than 20 delay cells for its hold"
    }
  }
  set setup_slow [expr { 139 + [cfg_clock_mean slow] - [data_arrival $phase_pin slow max] }]
  utl::info FLW 66 [format "axil_phase: %d delay cells, hold %.1f ps at SS and %.1f ps at FF, shift hold %.1f\
    and %.1f ps, setup %.1f ps at SS" $stages $slack_slow $slack_fast $shift_slow $shift_fast $setup_slow]

  # Every cell and net from QN to the port is dont_touch from here on. The
  # later stages load both corners in one session, where cfg_clk takes the
  # slow corner's latency at the fast one too, and their hold repair put five
  # cells on this path (243 ps of setup lost at sign-off) for a miss that
  # neither corner has. The divider itself stays free, because repair must
  # still reach the nets into its D and SI pins.
  [[$::divider getFirstOutput] getNet] setDoNotTouch 1
  set inst $::phase_port_buffer
  [[$inst getFirstOutput] getNet] setDoNotTouch 1
  while { $inst != $::divider } {
    $inst setDoNotTouch 1
    set net [[$inst findITerm A] getNet]
    $net setDoNotTouch 1
    set inst [driver_inst $net]
  }

  build_scan_tree $port_branches

  # SCAN MODE SELECT
  # scan_mode is held by case analysis in both modes, so repair_design never
  # buffered it, and the port drove every clock mux and reset bypass across
  # the die on one bare net (749 ps of slew at SS). The case is lifted for one
  # repair, now that the muxes stand where they stay. The repair keeps a slew
  # margin for the routes: nets under the limit with placement parasitics
  # (line data from the partitions, the arbiter's selects, the grant entries)
  # came out at up to 380 ps after routing.
  unset_case_analysis [get_ports scan_mode]
  repair_design -slew_margin $::slew_margin
  set_case_analysis 0 [get_ports scan_mode]
}
