source $::env(SCRIPT_DIR)/open.tcl
open_stage scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA
# Utilization counts standard cells and, at the top, the macros and the
# partitions as well.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { ($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0) }]

# OUTLINE
# Width snaps to the placement site and height to an even number of rows, so
# the rails of the first and last row match.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_pair [expr { 2 * [$site getHeight] / double($dbu) }]

set width [expr { sqrt($core_area / $::env(CORE_ASPECT)) }]
set height [expr { $core_area / $width }]
set width [expr { ceil($width / $site_width) * $site_width }]
set height [expr { ceil($height / $row_pair) * $row_pair }]

# The outline was fixed at RTL freeze, so a later netlist keeps it even where
# its area would give another.
if { [info exists ::env(CORE_WIDTH)] } {
  set width $::env(CORE_WIDTH)
  set height $::env(CORE_HEIGHT)
}

set margin $::env(CORE_MARGIN)
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr { $width + 2 * $margin }] [expr { $height + 2 * $margin }]] \
  -core_area [list $margin $margin [expr { $width + $margin }] [expr { $height + $margin }]]
source $::env(MAKE_TRACKS)

# REPORT
set report [open $::env(REPORT_DIR)/floorplan.rpt w]
puts $report [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts $report [format "core %.3f x %.3f um, %.1f um2, %.1f %% used" $width $height [expr { $width * $height }] \
  [expr { 100.0 * ($cell_area + $macro_area) / ($width * $height) }]]
puts $report [format "die %.3f x %.3f um" [expr { $width + 2 * $margin }] [expr { $height + 2 * $margin }]]
puts $report [format "utilization %.1f %%" [expr { 100.0 * ($cell_area + $macro_area) / ($width * $height) }]]
close $report

write_stage floorplan.odb
