# a copy of the floorplan with one position table turned by 90 degrees, for the check's own test
read_db $::env(TPP_ODB)
set inst [[ord::get_db_block] findInst u_hit_lane0/u_pos/u_macro]
$inst setPlacementStatus PLACED
$inst setOrient R90
$inst setPlacementStatus FIRM
write_db $::env(TPP_OUT)
