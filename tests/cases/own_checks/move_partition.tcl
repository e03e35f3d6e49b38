read_db $::env(CHECK_DB)

# u_part3 lifted 20 um out of the row
set inst [[ord::get_db_block] findInst u_part3]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + 20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
$inst setPlacementStatus FIRM

write_db $::env(BAD_DB)
