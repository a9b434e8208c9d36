# Planted hold violation for the ECO stage
# Copies a routed block with the LVT cells of its shortest FF paths, hold
# buffers included, swapped to SLVT. The two flavours share footprint and
# pins, so the routes stay valid.
# Usage: BUILD_DIR=out ODB=routed.odb SPEF=routed.spef CORNERS="SS FF"
#        openroad -exit -no_init tests/cases/eco_hold_plant.tcl
source flow/setup.tcl

read_db $::env(ODB)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
foreach corner $timing_corners {
  read_spef -corner $corner $::env(SPEF)
}
set block [ord::get_db_block]
set before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco_hold_plant: worst hold before %.1f ps" $before]

# Pin boxes of a cell, to check that a swap moved none
proc pin_boxes {inst} {
  set boxes {}
  foreach iterm [$inst getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Swap the LVT cells of the shortest paths to SLVT, round by round
# The capturing flop is left alone, so that its hold time stays the same.
# Each round doubles the number of paths, until hold is 5 ps short or twelve
# rounds have run. The port buffers are dont_touch and keep their master.
set target -5.0
set swapped 0
for {set round 1} {$round <= 12} {incr round} {
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $target} {
    break
  }
  set cells {}
  set count [expr {10 << ($round - 1)}]
  foreach path [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    foreach point [lrange [get_property $path points] 0 end-1] {
      set pin_name [get_full_name [get_property $point pin]]
      set inst [$block findInst [file dirname $pin_name]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $pin_name]]]
      }
      if {$inst ne "NULL" && ![$inst isDoNotTouch] && [string match *_ASAP7_75t_L [[$inst getMaster] getName]]} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  dict for {name inst} $cells {
    regsub {_L$} [[$inst getMaster] getName] {_SL} faster
    set old_boxes [pin_boxes $inst]
    replace_cell [get_cells $name] [lindex [get_lib_cells */$faster] 0]
    if {[pin_boxes $inst] ne $old_boxes} {
      error "eco_hold_plant: pins of $name moved in the swap to $faster"
    }
    incr swapped
  }
  puts [format "eco_hold_plant: round %d swapped %d cells on %d paths, worst hold %.1f ps" \
    $round [dict size $cells] $count [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
set after [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "eco_hold_plant: %d cells swapped from LVT to SLVT, worst hold after %.1f ps, worst setup %.1f ps" \
  $swapped $after $setup]
if {$after >= 0} {
  error "eco_hold_plant: the swaps left no hold violation"
}
report_checks -path_delay min -format end -group_path_count 10 -digits 1

write_db $build/10_route.odb
