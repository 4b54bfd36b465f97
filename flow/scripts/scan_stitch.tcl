set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(MIN_BUF_CELL_AND_PORTS) buffer_name buffer_in buffer_out
set buffer_master [$db findMaster $buffer_name]

proc port_bit { name } {
  return [[ord::get_db_block] findBTerm $name]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# A new port buffer starts at the pin, pulled into the core, and is legalized
# with the rest of the placement.
proc add_buffer { name input_net output_net bterm } {
  global block buffer_master buffer_in buffer_out
  set buffer [odb::dbInst_create $block $buffer_master $name]
  [$buffer findITerm $buffer_in] connect $input_net
  [$buffer findITerm $buffer_out] connect $output_net
  set core [$block getCoreArea]
  set pin [$bterm getBBox]
  set x [expr { max([$core xMin], min([$core xMax] - [$buffer_master getWidth], [$pin xMin])) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$buffer_master getHeight], [$pin yMin])) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc output_net { iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# SCAN FLOPS BY DOMAIN
set domains {}
set chain_counts [dict create]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock count
  lappend domains $clock
  dict set chain_counts $clock $count
}
set domain_of [dict create]
foreach clock $domains {
  foreach register [all_registers -clock [get_clocks $clock]] {
    set inst [sta::sta_to_db_inst $register]
    if { ![string match SDF* [[$inst getMaster] getName]] } {
      continue
    }
    set name [$inst getName]
    if { [dict exists $domain_of $name] && [dict get $domain_of $name] != $clock } {
      utl::error FLW 71 "$name is clocked by both [dict get $domain_of $name] and $clock"
    }
    dict set domain_of $name $clock
  }
}
set unassigned 0
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] && ![dict exists $domain_of [$inst getName]] } {
    incr unassigned
  }
}
if { $unassigned > 0 } {
  utl::error FLW 72 "$unassigned scan flops are in no domain of SCAN_CHAINS"
}

# PORT BITS
# Bits already wired to a partition carry its own chains. The level's chains
# take the free bits in order.
set free_bits {}
set partition_bits {}
for { set bit 0 } { [port_bit scan_in\[$bit\]] != "NULL" } { incr bit } {
  set net [[port_bit scan_in\[$bit\]] getNet]
  set loads {}
  if { $net != "NULL" } {
    set loads [loads_of $net]
  }
  while { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    set buffer [[lindex $loads 0] getInst]
    set loads [loads_of [[$buffer findITerm $buffer_out] getNet]]
  }
  set block_pins {}
  foreach load $loads {
    if { [[[$load getInst] getMaster] isBlock] } {
      lappend block_pins $load
    }
  }
  if { [llength $loads] == 0 } {
    lappend free_bits $bit
  } elseif { [llength $block_pins] == [llength $loads] } {
    foreach load $block_pins {
      lappend partition_bits [list $bit [$load getInst] [[$load getMTerm] getName]]
    }
  } else {
    utl::error FLW 73 "scan_in\[$bit\] already drives logic"
  }
}
set needed [tcl::mathop::+ {*}[dict values $chain_counts]]
if { [llength $free_bits] < $needed } {
  utl::error FLW 74 "$needed chains but only [llength $free_bits] free scan_in bits"
}

# PLACEMENT ORDER
# Flops behind one clock gate are stitched one after another, because a hop
# between two gated subtrees sees their skew and needs a hold cell at the fast
# corner. Each group runs a serpentine over horizontal bands about one flop
# pitch high, so that each hop is short in both directions, and the groups
# follow a serpentine of their centroids. A synchroniser's second stage follows
# its first stage, which keeps the first stage off a chain's end.
proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc first_stage { name } {
  return [regexp {/meta(\\?\[\d+\\?\])?\$[^/]*$} $name]
}

# The gated clock net behind a flop, or the root clock net for an ungated one.
# Clock buffers and inverters are passed.
proc clock_source { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" && [driver_of $net] != "NULL" } {
    set inputs {}
    foreach iterm [[[driver_of $net] getInst] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $net
}

# Items given as {x y item}, in bands as high as the mean pitch of the points.
proc serpentine { points } {
  set x_values {}
  set y_values {}
  foreach point $points {
    lappend x_values [lindex $point 0]
    lappend y_values [lindex $point 1]
  }
  set width [expr { max(1, [tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]) }]
  set height [expr { max(1, [tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]) }]
  set band [expr { max(1.0, sqrt(double($width) * $height / [llength $points])) }]
  set y_base [tcl::mathfunc::min {*}$y_values]
  set keyed {}
  foreach point $points {
    lassign $point x y item
    set row [expr { int(($y - $y_base) / $band) }]
    lappend keyed [list $row [expr { $row % 2 ? -$x : $x }] $item]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

set chains {}
foreach clock $domains {
  set flops {}
  dict for {name domain} $domain_of {
    if { $domain == $clock } {
      lappend flops [$block findInst $name]
    }
  }
  set count [llength $flops]
  set chain_total [dict get $chain_counts $clock]
  if { $count < $chain_total } {
    utl::error FLW 75 "$clock has $count scan flops for $chain_total chains"
  }

  # Groups by clock gate
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [clock_source $inst] [concat [center $inst] $inst]
  }
  set centroids {}
  dict for {source points} $groups {
    set x_sum 0.0
    set y_sum 0.0
    foreach point $points {
      set x_sum [expr { $x_sum + [lindex $point 0] }]
      set y_sum [expr { $y_sum + [lindex $point 1] }]
    }
    lappend centroids [list [expr { $x_sum / [llength $points] }] [expr { $y_sum / [llength $points] }] $source]
  }

  # Each group starts from whichever of its two ends lies nearer the end of
  # the group before it.
  set order_by_row {}
  foreach source [serpentine $centroids] {
    set members [serpentine [dict get $groups $source]]
    if { [llength $order_by_row] > 0 } {
      lassign [center [lindex $order_by_row end]] x y
      lassign [center [lindex $members 0]] first_x first_y
      lassign [center [lindex $members end]] last_x last_y
      if { abs($last_x - $x) + abs($last_y - $y) < abs($first_x - $x) + abs($first_y - $y) } {
        set members [lreverse $members]
      }
    }
    lappend order_by_row {*}$members
  }
  utl::info FLW 84 "$clock: $count scan flops behind [dict size $groups] clock gates and roots"

  set second_stages {}
  foreach inst $order_by_row {
    set name [$inst getName]
    if { [first_stage $name] } {
      regsub {/meta((\\?\[\d+\\?\])?\$[^/]*)$} $name {/q\1} second_name
      set second [$block findInst $second_name]
      if { $second == "NULL" || ![dict exists $domain_of $second_name] ||
           [dict get $domain_of $second_name] != $clock } {
        utl::error FLW 76 "no second stage $second_name for $name"
      }
      dict set second_stages [$inst getName] $second
    }
  }
  set ordered {}
  set placed [dict create]
  foreach second [dict values $second_stages] {
    dict set placed [$second getName] 1
  }
  foreach inst $order_by_row {
    if { [dict exists $placed [$inst getName]] } {
      continue
    }
    lappend ordered $inst
    dict set placed [$inst getName] 1
    if { [dict exists $second_stages [$inst getName]] } {
      set second [dict get $second_stages [$inst getName]]
      lappend ordered $second
      dict set placed [$second getName] 1
    }
  }

  # Equal lengths, and a cut never falls between the two stages.
  set start 0
  for { set k 0 } { $k < $chain_total } { incr k } {
    set end [expr { ($count * ($k + 1)) / $chain_total }]
    if { $end < $count && [first_stage [[lindex $ordered [expr { $end - 1 }]] getName]] } {
      incr end
    }
    if { $end - $start > $::env(SCAN_CHAIN_LIMIT) } {
      utl::error FLW 80 "$clock chain $k holds [expr { $end - $start }] flops, over $::env(SCAN_CHAIN_LIMIT)"
    }
    set segment [lrange $ordered $start [expr { $end - 1 }]]
    set start $end

    # The chain ends at whichever of its two ends lies nearer its scan_out
    # pin, and each synchroniser pair keeps its order.
    set pin [[port_bit scan_out\[[lindex $free_bits [llength $chains]]\]] getBBox]
    set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    set distances {}
    foreach inst [list [lindex $segment 0] [lindex $segment end]] {
      lassign [center $inst] x y
      lappend distances [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    }
    if { [lindex $distances 0] < [lindex $distances 1] } {
      set segment [lreverse $segment]
      for { set i 0 } { $i < [llength $segment] - 1 } { incr i } {
        set next [lindex $segment [expr { $i + 1 }]]
        if { [first_stage [$next getName]] &&
             [dict get $second_stages [$next getName]] == [lindex $segment $i] } {
          set segment [lreplace $segment $i [expr { $i + 1 }] $next [lindex $segment $i]]
          incr i
        }
      }
    }
    lappend chains [list $clock $segment]
  }
}

# STITCHING
set tie_nets {}
set scan_tie_net [$block findNet scan_in_tie_lo]
if { $scan_tie_net != "NULL" } {
  lappend tie_nets $scan_tie_net
}
set report_rows {}
set chain_ends {}
foreach chain $chains bit [lrange $free_bits 0 [expr { [llength $chains] - 1 }]] {
  lassign $chain clock flops

  set in_port [port_bit scan_in\[$bit\]]
  set in_net [$in_port getNet]
  if { $in_net == "NULL" } {
    set in_net [odb::dbNet_create $block scan_in_$bit]
    $in_port connect $in_net
  }
  set previous [odb::dbNet_create $block scan_in_buffered_$bit]
  add_buffer scan_in_buffer_$bit $in_net $previous $in_port

  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    if { $old != "NULL" && $old ni $tie_nets } {
      lappend tie_nets $old
    }
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net [$inst findITerm QN] [$inst getName]_scan_qn]
  }

  lappend chain_ends [list $bit $previous]
  lappend report_rows [list $bit $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# PARTITION CHAINS
# Each partition's chain leaves on the top's scan_out bit of the same number
# as the scan_in bit that feeds it.
set partition_reports [dict create]
foreach entry $partition_bits {
  lassign $entry bit partition pin
  regsub {^scan_in} $pin scan_out out_pin
  set chain_index [regsub {^scan_in\[(\d+)\]$} $pin {\1}]
  set from_partition [output_net [$partition findITerm $out_pin] [$partition getName]_scan_out_$chain_index]
  lappend chain_ends [list $bit $from_partition]

  set master [[$partition getMaster] getName]
  if { ![dict exists $partition_reports $master] } {
    set path [file dirname $::env(LEVEL_DIR)]/$master/reports/scan_chains.rpt
    if { ![file readable $path] } {
      utl::error FLW 77 "no chain report $path for [$partition getName]"
    }
    set rows [dict create]
    set file [open $path r]
    foreach line [split [read $file] \n] {
      if { [regexp {^\s*(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$} $line -> index domain length first last] } {
        dict set rows $index [list $domain $length $first $last]
      }
    }
    close $file
    dict set partition_reports $master $rows
  }
  set rows [dict get $partition_reports $master]
  if { ![dict exists $rows $chain_index] } {
    utl::error FLW 78 "$master chain report has no chain $chain_index"
  }
  lassign [dict get $rows $chain_index] domain length first last
  set prefix [$partition getName]
  lappend report_rows [list $bit $prefix:$domain $length $prefix/$first $prefix/$last]
}

# SCAN OUTPUTS
# The RTL ties every scan_out low. The ports leave the tie net before it is
# removed, so that each can take a net of its own name.
foreach end $chain_ends {
  set old [[port_bit scan_out\[[lindex $end 0]\]] getNet]
  if { $old != "NULL" } {
    [port_bit scan_out\[[lindex $end 0]\]] disconnect
    if { $old ni $tie_nets } {
      lappend tie_nets $old
    }
  }
}

# TIE CLEANUP
# Only tie cells are removed, and only once nothing reads them.
foreach net $tie_nets {
  if { [llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver [driver_of $net]
  if { $driver != "NULL" } {
    set inst [$driver getInst]
    if { ![string match TIE* [[$inst getMaster] getName]] } {
      continue
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

foreach end $chain_ends {
  lassign $end bit chain_net
  set out_port [port_bit scan_out\[$bit\]]
  set out_name [$out_port getName]
  if { [$block findNet $out_name] != "NULL" } {
    set out_name scan_out_$bit
  }
  set out_net [odb::dbNet_create $block $out_name]
  $out_port connect $out_net
  add_buffer scan_out_buffer_$bit $chain_net $out_net $out_port
}

# REPORT
set report [open $::env(REPORT_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-14s %7s  %s  %s" chain domain length first last]
foreach row [lsort -integer -index 0 $report_rows] {
  puts $report [format "%-6s %-14s %7s  %s  %s" {*}$row]
}
close $report
foreach clock $domains {
  set lengths {}
  foreach chain $chains {
    if { [lindex $chain 0] == $clock } {
      lappend lengths [llength [lindex $chain 1]]
    }
  }
  utl::info FLW 79 "$clock: [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}
