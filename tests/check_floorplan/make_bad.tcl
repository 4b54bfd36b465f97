read_db $::env(GOOD_DATABASE)
set block [ord::get_db_block]

# FABRIC PIN ON THE WEST EDGE
set bterm [$block findBTerm {line_data[0]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 0 [expr { $y - 12 }] 192 [expr { $y + 12 }]

file mkdir [file dirname $::env(BAD_DATABASE)]
write_db $::env(BAD_DATABASE)
