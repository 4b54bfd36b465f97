# M8 AND M9
# The platform gives the top's power mesh layers no resistance, and any drop
# analysis on them then stops with PSM-0021. The values are the extraction
# rules' sheet resistances per micron of a minimum-width wire.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# SLEW AT PARTITION PINS
# As in the clock tree stage, the views' pins get the kit's slew limit, here
# less a margin. The ECO's repair judged its nets by their global routes and
# sign-off read them routed: after the ECO of the 755e922 rebuild, 12 pins at
# FF and 4 at SS were 0.8 to 15.2 ps over 320 ps.
set_max_transition 300 [current_design]

# SCAN ENABLE
# repair_design leaves a net under case analysis alone, as detail_place.tcl
# notes, so in func the scan_en nets kept the buffers of placement: one BUFx24
# drove 76 SE pins, which sign-off read at 335.2 ps at FF (wire2411/A and
# u_rfo_arb/rfo_ready[0] SE). In this level's func sessions the case is lifted
# for repair_design alone. scan_en has no input delay in func, so no path
# starts at it while the case is off.
if { [info commands level_repair_design] == "" } {
  rename repair_design level_repair_design
  proc repair_design { args } {
    set func [expr { ![info exists ::env(ECO_MODE)] || $::env(ECO_MODE) == "func" }]
    if { $func } {
      unset_case_analysis [get_ports scan_en]
    }
    level_repair_design {*}$args
    if { $func } {
      set_case_analysis 0 [get_ports scan_en]
    }
  }
}
