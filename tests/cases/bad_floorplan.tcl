# Faulty floorplan for the check scripts

read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
puts "bad_floorplan: from $::env(ODB)"

# Stretch the die to 2:1
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + 2 * [$die dy]}] [$die yMax]]
puts "bad_floorplan: die stretched to 2:1"

# Turn the first value SRAM's pins away from the channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    puts "bad_floorplan: [$inst getName] turned to R0"
    break
  }
}

# Move kv_valid to the south edge
set pin [lindex [[$block findBTerm kv_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x 0 [expr {$x + 24}] 192
puts "bad_floorplan: kv_valid moved to the south edge"

# Put back one plain flop
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set name [$inst getName]
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] $name]
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
    puts "bad_floorplan: $name is a plain flop again"
    break
  }
}

# Draw a strap on M8
set net [$block findNet VDD]
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire [[$db getTech] findLayer M8] 0 0 [expr {10 * $dbu}] [expr {1 * $dbu}] STRIPE
puts "bad_floorplan: VDD strap added on M8"

write_db $::env(BAD)
