# Cell and utilization report
# Counts the cells of a database with and without the spare cells: every
# instance but macros and fill, and the standard-cell area over the core,
# macros included, both with and without taps.

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  error "no database (set ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  error "the database has no core"
}

# Add up cells by kind
array set count {logic 0 spare 0 tap 0 fill 0 macro 0}
array set area {logic 0.0 spare 0.0 tap 0.0 fill 0.0 macro 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    set kind fill
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spare
  } else {
    set kind logic
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {$count(logic) == 0} {
  error "no logic cell in $::env(ODB)"
}

# Report both ways
proc share {value} {
  global core_area
  return [format "%.2f%%" [expr {100.0 * $value / $core_area}]]
}
set placed [expr {$count(logic) + $count(tap)}]
set logic_macros [expr {$area(logic) + $area(macro)}]
set with_taps [expr {$logic_macros + $area(tap)}]
puts "cell_report: $::env(ODB)"
puts [format "cell_report: cells without spares %d (logic %d, taps %d), with spares %d (spares %d); fill %d" \
  $placed $count(logic) $count(tap) [expr {$placed + $count(spare)}] $count(spare) $count(fill)]
puts [format "cell_report: area logic %.1f um2, spares %.1f um2 (%.2f%% of logic), taps %.1f um2, macros %.1f um2, core %.1f um2" \
  $area(logic) $area(spare) [expr {100.0 * $area(spare) / $area(logic)}] $area(tap) $area(macro) $core_area]
puts "cell_report: utilization without spares [share $logic_macros] (taps aside), [share $with_taps] (with taps)"
puts "cell_report: utilization with spares [share [expr {$logic_macros + $area(spare)}]] (taps aside), [share [expr {$with_taps + $area(spare)}]] (with taps)"
