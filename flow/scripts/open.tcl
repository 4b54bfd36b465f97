# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
if { [info exists ::env(BLOCK_LEFS)] } {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}

# Placement reads the slow corner alone. From the clock tree on, the slow and
# fast corners are loaded together so that repair sees setup and hold at once.
# A block's fast view is named as its slow one with _fast for _slow.
if { ![info exists ::env(TIMING_CORNERS)] } {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  if { [info exists ::env(BLOCK_LIBS)] } {
    foreach lib $::env(BLOCK_LIBS) {
      read_liberty $lib
    }
  }
} else {
  define_corners {*}$::env(TIMING_CORNERS)
  foreach corner $::env(TIMING_CORNERS) {
    set kit_libs [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
    set block_libs {}
    if { [info exists ::env(BLOCK_LIBS)] } {
      set block_libs [string map [list _slow.lib _$corner.lib] $::env(BLOCK_LIBS)]
    }
    foreach lib [concat $::env($kit_libs) $::env(ADDITIONAL_LIBS) $block_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# DESIGN
# With a tree, the SDC takes each port budget from the registers' mean clock
# arrival, so wire parasitics must be there before it is read.
proc open_stage { database } {
  read_db $::env(LEVEL_DIR)/$database
  source $::env(SET_RC_TCL)
  if { [info exists ::clock_tree_built] } {
    estimate_parasitics -placement
  }
  read_constraints
}

# Every object that the SDC names must exist, so a warning that one was not
# found stops the stage.
proc read_constraints { {sdc_file ""} } {
  if { $sdc_file == "" } {
    set sdc_file $::env(SDC_FILE)
  }
  utl::teeStringBegin
  read_sdc $sdc_file
  set messages [utl::teeStringEnd]
  set missing [regexp -all -inline {\[WARNING STA-\d+\] [^\n]*(?:not found\.|no valid objects[^\n]*)} $messages]
  if { [llength $missing] > 0 } {
    utl::error FLW 1 "[llength $missing] constraints match nothing: [join $missing { }]"
  }
}

proc write_stage { database } {
  write_db $::env(LEVEL_DIR)/$database
}
