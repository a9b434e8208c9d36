# Repair that worsens setup, for the ECO stage's slack stop
# Sourced by flow/eco.tcl after its repair when ECO_TEST_FAULT is
# worse_slack. It swaps the SLVT cells of the worst SS paths to LVT until the
# estimate is 10 ps below both zero and the setup slack before repair. The
# swaps keep footprint and pins, so the stage routes nothing more for them.
set worse_target [expr {min([lindex $before_slack 0], 0.0) - 10.0}]
set worse_swapped 0

# Swap the worst paths round by round
# Each round doubles the number of paths, as in the setup plant.
for {set round 1} {$round <= 12} {incr round} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$worst < $worse_target} {
    break
  }
  set worse_cells {}
  set count [expr {10 << ($round - 1)}]
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    foreach point [get_property $path points] {
      set pin_name [get_full_name [get_property $point pin]]
      set inst [$block findInst [file dirname $pin_name]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $pin_name]]]
      }
      if {$inst ne "NULL" && ![$inst isDoNotTouch] && [string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        dict set worse_cells [$inst getName] $inst
      }
    }
  }
  dict for {name inst} $worse_cells {
    regsub {_SL$} [[$inst getMaster] getName] {_L} slower
    replace_cell [get_cells $name] [lindex [get_lib_cells */$slower] 0]
    incr worse_swapped
  }
  puts [format "eco_worse_slack: round %d swapped %d cells on %d paths to LVT" $round [dict size $worse_cells] $count]
}

set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "eco_worse_slack: %d cells swapped, worst setup estimate %.1f ps against %.1f ps" \
  $worse_swapped $worst $worse_target]
if {$worst >= $worse_target} {
  error "eco_worse_slack: setup could not be worsened to [format %.1f $worse_target] ps"
}
