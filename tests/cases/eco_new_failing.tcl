# Setup endpoints failed after repair, for the ECO stage's endpoint stop
# Sourced by flow/eco.tcl after the repaired block is extracted, when
# ECO_TEST_FAULT is new_failing. It gives single cells a late derate until one
# more endpoint fails setup at SS than before repair, while the worst slack
# and the TNS at SS stay at or above their figures before repair.
lassign [dict get $before_timing {func SS setup}] new_worst_before new_total_before new_failing_before
if {$new_failing_before == 0} {
  error "eco_new_failing: needs a block that fails setup at SS before repair"
}

# Aim each slowed endpoint at a small negative slack
# Half the TNS before repair, shared out over one endpoint more than failed
# then, keeps both the worst slack and the TNS above their figures before
# repair. The constraints derate every cell by 1.05 late.
set new_target [expr {$new_total_before / (2.0 * ($new_failing_before + 1))}]
set late_derate 1.05
set ff_worst [lindex [endpoint_figures FF max] 0]

# Read the setup slack of one endpoint at SS
proc setup_slack_at {pin} {
  set path [lindex [find_timing_paths -corner SS -path_delay max -to $pin] 0]
  return [get_property $path slack]
}

# List the passing endpoints whose last cell drives nothing else
# Slowing such a cell changes no other endpoint.
set candidates {}
foreach path [find_timing_paths -corner SS -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  set points [get_property $path points]
  if {$slack < 0 || [llength $points] < 3} {
    continue
  }
  set endpoint [get_property [lindex $points end] pin]
  set output [get_property [lindex $points end-1] pin]
  set delay [expr {[get_property [lindex $points end-1] arrival] - [get_property [lindex $points end-2] arrival]}]
  set cell [get_cells -of_objects $output]
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  if {[llength $loads] != 1 || [get_full_name [lindex $loads 0]] ne [get_full_name $endpoint]} {
    continue
  }
  if {$delay < 1.0 || [string match fake* [get_property $cell ref_name]]} {
    continue
  }
  lappend candidates [list $endpoint $cell $slack $delay]
}
puts "eco_new_failing: [llength $candidates] candidate endpoints, aiming at [format %.1f $new_target] ps"

# Slow one endpoint after another
# The derate is corrected once from the slack it gave, and it is taken back
# where it would lower the worst setup slack at FF.
set new_slowed 0
foreach candidate $candidates {
  if {[lindex [endpoint_figures SS max] 2] > $new_failing_before} {
    break
  }
  lassign $candidate endpoint cell slack delay
  set factor [expr {$late_derate * ($delay + $slack - $new_target) / $delay}]
  set_timing_derate -late -data -cell_delay $factor $cell
  set now [setup_slack_at $endpoint]
  if {$now > 0.5 * $new_target || $now < 1.5 * $new_target} {
    set effective [expr {($slack - $now) / ($factor / $late_derate - 1.0)}]
    set factor [expr {$late_derate * (1.0 + ($slack - $new_target) / $effective)}]
    set_timing_derate -late -data -cell_delay $factor $cell
    set now [setup_slack_at $endpoint]
  }
  if {[lindex [endpoint_figures FF max] 0] < $ff_worst} {
    set_timing_derate -late -data -cell_delay $late_derate $cell
    puts "eco_new_failing: [get_full_name $endpoint] left alone, it would lower setup at FF"
    continue
  }
  puts [format "eco_new_failing: %s derated by %.3f, setup at SS from %.1f to %.1f ps" \
    [get_full_name $cell] $factor $slack $now]
  incr new_slowed
}

# Check the fault before the stage measures it
lassign [endpoint_figures SS max] worst total failing
puts [format "eco_new_failing: %d cells slowed, setup at SS %.1f ps worst, %.1f ps TNS, %d failing, against %.1f ps, %.1f ps and %d before repair" \
  $new_slowed $worst $total $failing $new_worst_before $new_total_before $new_failing_before]
if {$failing <= $new_failing_before || $worst < $new_worst_before || $total < $new_total_before} {
  error "eco_new_failing: could not fail another endpoint with the worst slack and TNS kept"
}
