read_db $::env(GOOD_DATABASE)

# A third of the standard cells removed
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] && [incr count] % 3 == 0 } {
    odb::dbInst_destroy $inst
  }
}
write_db $::env(BAD_DATABASE)
