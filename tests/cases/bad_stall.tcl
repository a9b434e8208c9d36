# Pipeline clock gate without the stall

read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]
puts "bad_stall: from $::env(ODB)"

# Tie the product gate of the score array high
set gate [$block findInst u_score_array/u_product_gate/u_icg]
if {$gate eq "NULL"} {
  error "no gate u_score_array/u_product_gate/u_icg"
}
set enable [$gate findITerm ENA]
puts "bad_stall: [$gate getName] enable was [[$enable getNet] getName]"
$enable disconnect
set tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] u_score_array/bad_stall_tie]
$tie setLocation {*}[$gate getLocation]
$tie setPlacementStatus PLACED
set net [odb::dbNet_create $block u_score_array/bad_stall_high]
[$tie findITerm H] connect $net
$enable connect $net
puts "bad_stall: [$gate getName] enable tied high"

write_db $::env(BAD)
