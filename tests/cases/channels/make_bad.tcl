read_db $::env(GOOD_DATABASE)

# u_port1 moved 8 um south, which widens its channel to u_port0 to 20 um
set block [ord::get_db_block]
set inst [$block findInst u_port1]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr { $y - 8 * [$block getDbUnitsPerMicron] }]
write_db $::env(BAD_DATABASE)
