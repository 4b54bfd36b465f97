source $::env(SCRIPT_DIR)/open.tcl
read_db $::env(DATABASE)

# Taps and fillers are left out, since they carry no logic.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
}
if { $cells == 0 } {
  utl::error FLW 62 "no standard cells in $::env(DATABASE)"
}
set share [expr { 100.0 * $slvt / $cells }]
set line [format "slvt:share %.1f %% (%d of %d cells) in %s, limit 28 %%" $share $slvt $cells \
  [file tail $::env(DATABASE)]]
if { $share <= 28.0 } {
  puts "PASS $line"
} else {
  puts "FAIL $line"
  utl::error FLW 63 "SLVT share over its limit"
}
