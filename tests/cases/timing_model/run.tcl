if { [info exists ::env(PLATFORM_DIR)] } {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform /opt/orfs/flow/platforms/asap7
}
set here [file dirname [file normalize [info script]]]
set model [expr { [info exists ::env(MODEL)] ? $::env(MODEL) : "/tmp/timing_model.lib" }]

foreach lib {SEQ_RVT_SS_nldm_220123.lib INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
}
read_verilog $here/timing_model.v
link_design timing_model
read_sdc $here/timing_model.sdc
set_propagated_clock [all_clocks]

# LEVEL
report_checks -path_delay min -to [get_ports q] -format end
report_checks -path_delay max -to [get_ports q] -format end
report_checks -path_delay min_max -from [get_ports half_d] -format end
report_checks -path_delay max -to [get_ports half_q] -format end

# MODEL
write_timing_model $model
set pin ""
set file [open $model]
while { [gets $file line] >= 0 } {
  if { [regexp {^\s*pin\("(\w+)"\)} $line -> pin] } {
    set arcs($pin) {}
  } elseif { [regexp {timing_type : (\w+)} $line -> type] } {
    lappend arcs($pin) $type
  } elseif { $pin == "q" && [regexp {values\("([-0-9.]+)} $line -> value] } {
    lappend delays $value
  }
}
close $file
foreach pin {q half_d half_q} {
  puts "model pin $pin: [llength $arcs($pin)] arcs ($arcs($pin))"
}
puts "model q clock-to-output at the least load: rise [lindex $delays 0] ps, fall [lindex $delays 2] ps"
