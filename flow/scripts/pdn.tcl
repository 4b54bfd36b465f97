source $::env(SCRIPT_DIR)/open.tcl
open_stage pins.odb

set block [ord::get_db_block]

# TAPS
# Every row end gets a tap as its end cap, and rows within the halo of a macro
# are cut, so no short row is left without a tap.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $::env(SCRIPT_DIR)/pdn_$::env(DESIGN_NAME).tcl
pdngen

# CHECKS
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $floating] > 0 } {
  utl::error FLW 20 "[llength $floating] supply pins are unconnected: [lrange $floating 0 10]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORT_DIR)/grid_$net.rpt
}

write_stage pdn.odb
