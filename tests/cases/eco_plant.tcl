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

# Pin boxes of a cell, to check that a swap moved none
proc pin_boxes {inst} {
  set boxes {}
  foreach iterm [$inst getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Swap the SLVT cells of the worst paths to LVT, round by round
# The ten worst paths of the 8-lane block held too few SLVT cells to fail
# (+22.1 ps with all of them swapped), so each round doubles the number of
# paths, until setup is 10 ps short or twelve rounds have run. The port
# buffers are dont_touch and keep their master.
set target -10.0
set swapped 0
for {set round 1} {$round <= 12} {incr round} {
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $target} {
    break
  }
  set cells {}
  set count [expr {10 << ($round - 1)}]
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    foreach point [get_property $path points] {
      set pin_name [get_full_name [get_property $point pin]]
      set inst [$block findInst [file dirname $pin_name]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $pin_name]]]
      }
      if {$inst ne "NULL" && ![$inst isDoNotTouch] && [string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  dict for {name inst} $cells {
    regsub {_SL$} [[$inst getMaster] getName] {_L} slower
    set old_boxes [pin_boxes $inst]
    replace_cell [get_cells $name] [lindex [get_lib_cells */$slower] 0]
    if {[pin_boxes $inst] ne $old_boxes} {
      error "eco_plant: pins of $name moved in the swap to $slower"
    }
    incr swapped
  }
  puts [format "eco_plant: round %d swapped %d cells on %d paths, worst setup %.1f ps" \
    $round [dict size $cells] $count [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
set after [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "eco_plant: %d cells swapped from SLVT to LVT, worst setup after %.1f ps" $swapped $after]
if {$after >= 0} {
  error "eco_plant: the swaps left no setup violation"
}
report_checks -path_delay max -format end -group_path_count 10 -digits 1

write_db $build/10_route.odb
