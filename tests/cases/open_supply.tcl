# Open supply pin
# Copies a placed block with one cell's VDD pin taken off its net; the stage
# writer must refuse to save it.
# Usage: BUILD_DIR=out ODB=placed.odb CORNERS=SS openroad -exit -no_init tests/cases/open_supply.tcl
source flow/setup.tcl

read_db $::env(ODB)
foreach inst [[ord::get_db_block] getInsts] {
  set pin [$inst findITerm VDD]
  if {$pin ne "NULL" && ![[$inst getMaster] isBlock]} {
    $pin disconnect
    puts "open_supply: [$inst getName]/VDD disconnected"
    break
  }
}
write_block $build/open_supply.odb
puts "open_supply: saved"
