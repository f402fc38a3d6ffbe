# Partition with one ping macro moved onto another

# Move the second macro of bank 0 onto the first, which the macro check
# must refuse.
set block [ord::get_db_block]
set first [$block findInst u_ping.u_bank0_ram0.u_macro]
set second [$block findInst u_ping.u_bank0_ram1.u_macro]
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
$second setPlacementStatus FIRM
