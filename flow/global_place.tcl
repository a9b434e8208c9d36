# Global placement
source [file dirname [info script]]/setup.tcl

read_db $build/4_spares.odb
read_constraints constraints/func.sdc
check_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells

# Place for timing at SS
# CI places without timing weights (GLOBAL_PLACE_TIMING=0), in a tenth of
# the time, and judges the same constraints, macros and supplies.
if {$::env(GLOBAL_PLACE_TIMING)} {
  global_placement -timing_driven -density 0.62
} else {
  global_placement -density 0.62
}
connect_supplies

# Check the macros
# Each macro must lie inside the core, on the manufacturing grid, and clear
# of the other macros.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    error "macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

write_block $build/5_global_place.odb
