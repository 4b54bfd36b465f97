# QUEUE AND TRACKER BANDS
# The queue and the tracker share about 300 nets (entry state, address
# matches and the RFO order), and both are dense. When the tracker still read
# every entry's address and age row, both units placed freely spread across the
# middle of the core, and about 1,750 nets crossed its 61 um midline on the two
# horizontal layers (M2, M4), more than detailed routing can use. With the queue held in the north half and the tracker in the south half
# of the middle columns, the nets between them run north-south on M3 and M5.
# The bands leave the west 34 um to the ingress and FIFO and the east 22 um to
# the line buffers, and hold about 60 % of their own cells' area.
proc place_band { name pattern x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region \
    [expr { [$core xMin] + round($x0 * $dbu) }] [expr { [$core yMin] + round($y0 * $dbu) }] \
    [expr { [$core xMin] + round($x1 * $dbu) }] [expr { [$core yMin] + round($y1 * $dbu) }]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] } {
      $group addInst $inst
    }
  }
  utl::info FLW 60 "$name holds [llength [$group getInsts]] cells"
}

place_band queue_band u_queue/* 34 31 100 61
place_band tracker_band u_tracker/* 34 0 100 30
