# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if { [info exists ::env(BLOCK_LEFS)] } {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
  }
}

# DESIGN
proc open_stage { database } {
  read_db $::env(LEVEL_DIR)/$database
  read_constraints
  source $::env(SET_RC_TCL)
}

# Every object that the SDC names must exist, so a warning that one was not
# found stops the stage.
proc read_constraints { } {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  set missing [regexp -all -inline {\[WARNING STA-\d+\] [^\n]*(?:not found\.|no valid objects[^\n]*)} $messages]
  if { [llength $missing] > 0 } {
    utl::error FLW 1 "[llength $missing] constraints match nothing: [join $missing { }]"
  }
}

proc write_stage { database } {
  write_db $::env(LEVEL_DIR)/$database
}
