set platform /opt/orfs/flow/platforms/asap7/lib/NLDM
set here [file dirname [file normalize [info script]]]
set libraries {SEQ_RVT_X_nldm_220123.lib INVBUF_RVT_X_nldm_220122.lib.gz INVBUF_LVT_X_nldm_220122.lib.gz
               AO_RVT_X_nldm_211120.lib.gz SIMPLE_RVT_X_nldm_211120.lib.gz}
set corners $::env(CORNERS)

define_corners {*}$corners
foreach corner $corners {
  set kit [dict get {slow SS fast FF} $corner]
  foreach lib $libraries {
    set file [glob $platform/asap7sc7p5t_[string map [list X $kit] $lib]]
    read_liberty -corner $corner $file
  }
}
read_verilog $here/divider.v
link_design divider
read_sdc $here/divider.sdc
set_propagated_clock [all_clocks]

# SLACK AT THE PORT
foreach corner $corners {
  foreach delay {max min} {
    set path [find_timing_paths -to [get_ports phase] -path_delay $delay -corner $corner]
    puts [format "phase %s %s slack %.1f ps (%s loaded)" $corner $delay [get_property $path slack] \
      [join $corners " and "]]
  }
}
