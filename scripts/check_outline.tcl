# Starting outline check

set aspect_target 1.5
set aspect_tolerance 0.01
set utilization_target 54.0
set utilization_tolerance 0.5

# Read the floorplan
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  error "no floorplan database (set ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "check_outline: reading $::env(ODB)"

# Measure the die and the core
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$die_height <= 0 || $core_area <= 0} {
  error "the database has no outline"
}

# Add up the synthesized cells and the macros
# Taps and end caps are left out, since the outline is sized before them.
set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
}
if {$cells == 0} {
  error "the database has no cells"
}

# Judge the aspect ratio and the utilization
set failures 0
set aspect [expr {$die_width / $die_height}]
set utilization [expr {100.0 * $used / $core_area}]
if {abs($aspect - $aspect_target) > $aspect_tolerance} {
  puts [format "FAIL outline: die %.3f x %.3f um is %.3f:1, not 3:2" $die_width $die_height $aspect]
  incr failures
} else {
  puts [format "ok   outline: die %.3f x %.3f um, %.3f:1" $die_width $die_height $aspect]
}
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  puts [format "FAIL utilization: %.2f%% of the core, not %.0f%%" $utilization $utilization_target]
  incr failures
} else {
  puts [format "ok   utilization: %.2f%% of %.1f um2 (%d cells and macros)" $utilization $core_area $cells]
}
if {$failures} {
  error "check_outline: $failures failures"
}
puts "check_outline: passed"
