# Planted setup violation for the ECO stage
# Copies a routed block with the SLVT cells of its worst SS paths swapped to
# LVT. The two flavours share footprint and pins, so the routes stay valid.
# Usage: BUILD_DIR=out ODB=routed.odb SPEF=routed.spef CORNERS=SS
#        openroad -exit -no_init tests/cases/eco_plant.tcl
source flow/setup.tcl

read_db $::env(ODB)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
foreach corner $timing_corners {
  read_spef -corner $corner $::env(SPEF)
}
set block [ord::get_db_block]
set before [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "eco_plant: worst setup before %.1f ps" $before]

# Collect the SLVT cells of the worst paths
set paths [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set cells {}
foreach path $paths {
  foreach point [get_property $path points] {
    set pin_name [get_full_name [get_property $point pin]]
    set inst [$block findInst [file dirname $pin_name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $pin_name]]]
    }
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_SL $master]} {
      dict set cells [$inst getName] $inst
    }
  }
}

# Swap them to LVT and check that no pin moved
proc pin_boxes {inst} {
  set boxes {}
  foreach iterm [$inst getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}
dict for {name inst} $cells {
  set master [[$inst getMaster] getName]
  regsub {_SL$} $master {_L} slower
  set old_boxes [pin_boxes $inst]
  replace_cell [get_cells $name] [get_lib_cells */$slower]
  if {[pin_boxes $inst] ne $old_boxes} {
    error "eco_plant: pins of $name moved in the swap to $slower"
  }
}
set after [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "eco_plant: %d cells swapped from SLVT to LVT, worst setup after %.1f ps" [dict size $cells] $after]
if {$after >= 0} {
  error "eco_plant: the swap left no setup violation"
}
report_checks -path_delay max -format end -group_path_count 10 -digits 1

write_db $build/10_route.odb
