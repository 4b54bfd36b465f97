# Times at a level's named ports, in picoseconds from the launching clock edge:
# for an input the required time of the latest (max) and earliest (min)
# arrival, for an output the latest and earliest arrival. A level and its view
# are measured by this one procedure, so both rows mean the same thing.
proc boundary_times { name } {
  set port [get_ports $name]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set input [expr { [get_property $port direction] == "input" }]
  set clock ""
  set row [list $name [expr { $input ? "input" : "output" }]]
  foreach side {max min} {
    foreach edge {rise fall} {
      set worst ""
      set paths [$vertex path_iterator $edge $side]
      while { [$paths has_next] } {
        set path [$paths next]
        set time [expr { $input ? [$path required] : [$path arrival] }]
        set tag_clock [lindex [$path tag] 3]
        if { abs($time) > 1e-6 || $tag_clock == "unclocked" } {
          continue
        }
        set clock $tag_clock
        set time [sta::time_sta_ui $time]
        # The tightest bound for an input, the extreme arrival for an output.
        set later [expr { $input == ($side == "min") }]
        if { $worst == "" || ($later && $time > $worst) || (!$later && $time < $worst) } {
          set worst $time
        }
      }
      $paths finish
      lappend row [expr { $worst == "" ? "-" : [format %.3f $worst] }]
    }
  }
  return [linsert $row 2 [expr { $clock == "" ? "-" : $clock }]]
}

proc write_boundary_times { file_name names } {
  sta::find_requireds
  set file [open $file_name w]
  puts $file [join {pin direction clock max_rise max_fall min_rise min_fall} \t]
  foreach name $names {
    puts $file [join [boundary_times $name] \t]
  }
  close $file
}
