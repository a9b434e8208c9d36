# Unclocked register
# Takes the clock pin of one logic flop off its net on a copy of a placed
# block, or with SPARE=1 moves a spare flop's clock pin from its tie cell to
# a floating net, as a fix that forgot the clock would; the constraint check
# must stop on either, although it passes the spare flops' tied clock pins.
# Usage: BUILD_DIR=out ODB=placed.odb CORNERS=SS [SPARE=1] openroad -exit -no_init tests/cases/unclocked_register.tcl
source flow/setup.tcl

read_db $::env(ODB)
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set spare [expr {[info exists ::env(SPARE)] && $::env(SPARE)}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] != $spare} {
    continue
  }
  set clock [$inst findITerm CLK]
  $inst setDoNotTouch false
  if {[$clock getNet] ne "NULL"} {
    [$clock getNet] setDoNotTouch false
  }
  $clock disconnect
  if {$spare} {
    $clock connect [odb::dbNet_create $block "[$inst getName]_floating_clock"]
    puts "unclocked_register: [$inst getName]/CLK moved to a floating net"
  } else {
    puts "unclocked_register: [$inst getName]/CLK disconnected"
  }
  break
}
check_constraints
puts "unclocked_register: the constraint check passed"
