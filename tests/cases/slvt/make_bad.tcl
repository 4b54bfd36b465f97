read_db $::env(GOOD_DATABASE)

# Every LVT cell turned SLVT
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if { [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} slvt_name] } {
    set master [$db findMaster $slvt_name]
    if { $master != "NULL" } {
      $inst swapMaster $master
    }
  }
}
write_db $::env(BAD_DATABASE)
