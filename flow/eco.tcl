# Timing repair on the routed block (ECO)
# The routed block is extracted, setup is repaired at SS and hold at FF, as in
# the clock tree and global routing steps, and only the nets whose pins were
# added, removed or moved are routed again. Where nothing is left to repair,
# the routed block is saved unchanged as the final one.
source [file dirname [info script]]/setup.tcl

# Extract the routed wires in a session of their own
# Extraction rewrites every wire of the block in its own order and drops the
# router's patches (kv_data[103] went from 55 wire entries to 22). Detailed
# routing on wires so rewritten lost the connections of 12,311 nets that the
# repair had not touched and crashed (eco-1), so the repair session below
# never extracts before it has saved the routes.
if {[info exists ::env(ECO_EXTRACT)]} {
  read_db $build/10_route.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/10_route.spef
  exit
}

# Repair and route in sessions of their own
# After the router stopped with DRT-1231 and was started again in the same
# session, it left 24 shorts and end-of-line markers near the changed cells,
# and routing the nets that they named again in that session left the same
# 24 (eco-19). So DRT-1231 ends the session: the net of the pin is added to
# a list, and a new session repeats the repair, which gives the same result
# at a fixed thread count, and takes that net's wire off with the touched
# ones before it routes. At most three sessions are started again.
if {![info exists ::env(ECO_SESSION)]} {
  exec env ECO_EXTRACT=1 openroad -exit -no_init -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
  set retry_file $build/11_eco_retry_nets.txt
  file delete -force $retry_file
  for {set session 1} {1} {incr session} {
    set failed [catch {
      exec env ECO_SESSION=$session openroad -exit -no_init -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
    } message options]
    if {!$failed} {
      break
    }
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 3 || $session > 3} {
      error "eco: session $session failed: $message"
    }
    puts "eco: session $session stopped on DRT-1231, starting session [expr {$session + 1}]"
  }
  exit
}

read_db $build/10_route.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc

source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells
set block [ord::get_db_block]
foreach corner $timing_corners {
  read_spef -corner $corner $build/10_route.spef
}

# Save the routed block's DEF
write_def $build/10_route.def

proc save_picture {} {
  global build
  save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $build/6_final.png
}

# Measure one check at one corner
# Returns the worst slack, the total negative slack and the number of failing
# endpoints, in ps. An endpoint that fails in more than one path group counts
# once, at its worst slack.
proc endpoint_figures {corner min_max} {
  set scene [sta::find_scene $corner]
  if {$scene eq "NULL"} {
    error "eco: no timing corner $corner"
  }
  set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
  if {abs($worst) > 1e20} {
    error "eco: no timed $min_max path at $corner"
  }
  set slacks {}
  foreach path [find_timing_paths -corner $corner -path_delay $min_max -slack_max 0 \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set pin [get_full_name [get_property $path endpoint]]
    if {$slack < 0 && (![dict exists $slacks $pin] || $slack < [dict get $slacks $pin])} {
      dict set slacks $pin $slack
    }
  }
  if {$worst < 0 && [dict size $slacks] == 0} {
    error [format "eco: worst %s slack at %s is %.1f ps, but no failing path was found" $min_max $corner $worst]
  }
  set total 0.0
  foreach slack [dict values $slacks] {
    set total [expr {$total + $slack}]
  }
  return [list $worst $total [dict size $slacks]]
}

# Measure setup and hold at every corner, and hold with scan_en released
proc measure_timing {label} {
  global timing_corners
  set figures {}
  foreach corner $timing_corners {
    dict set figures [list func $corner setup] [endpoint_figures $corner max]
    dict set figures [list func $corner hold] [endpoint_figures $corner min]
  }
  unset_case_analysis [get_ports scan_en]
  foreach corner $timing_corners {
    dict set figures [list "scan_en free" $corner hold] [endpoint_figures $corner min]
  }
  set_case_analysis 0 [get_ports scan_en]
  puts [format "eco %s: worst setup %.1f ps, worst hold %.1f ps, worst hold with scan_en free %.1f ps" \
    $label {*}[worst_slacks $figures]]
  return $figures
}

# Take the worst setup, hold and scan_en free hold over the corners
proc worst_slacks {figures} {
  set setup inf
  set hold inf
  set shift_hold inf
  dict for {key values} $figures {
    lassign $key mode corner check
    set worst [lindex $values 0]
    if {$mode eq "scan_en free"} {
      set shift_hold [expr {min($shift_hold, $worst)}]
    } elseif {$check eq "setup"} {
      set setup [expr {min($setup, $worst)}]
    } else {
      set hold [expr {min($hold, $worst)}]
    }
  }
  return [list $setup $hold $shift_hold]
}
set before_timing [measure_timing "before repair"]
set before_slack [worst_slacks $before_timing]
lassign $before_slack setup hold shift_hold

# Count the pins over Liberty's slew and capacitance limits at either corner
proc electrical_violations {label} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set count [regexp -all {VIOLATED} $text]
  puts "eco $label: $count slew and capacitance violations"
  return $count
}
set electrical [electrical_violations "before repair"]

# Read the stage's own test fault, if one is named
# ECO_TEST_FAULT plants a fault that one of the stops below must catch.
set test_fault ""
if {[info exists ::env(ECO_TEST_FAULT)]} {
  set test_fault $::env(ECO_TEST_FAULT)
  if {$test_fault ni {worse_slack move_locked marker new_failing}} {
    error "eco: unknown test fault $test_fault"
  }
  puts "eco: test fault $test_fault"
}

# Repair only what fails, and setup below the release's floor
# The release keeps a worst setup slack of at least 78.9 ps at SS; the
# stage repairs to 90 ps, since sign-off's extraction of the repaired nets
# can read a few ps below the global routes that repair sees.
set setup_target 90.0
if {$::env(ECO_REPAIR) == 0 || ($setup >= $setup_target && $hold >= 0 && $shift_hold >= 0 && $electrical == 0)} {
  if {$test_fault ne ""} {
    error "eco: test fault $test_fault needs a block with something to repair"
  }
  puts "eco: no repair (ECO_REPAIR $::env(ECO_REPAIR))"
  stop_on_open_supply
  file copy -force $build/10_route.odb $build/6_final.odb
  file copy -force $build/10_route.def $build/6_final.def
  file mtime $build/6_final.odb [clock seconds]
  write_verilog $build/6_final.v
  save_picture
  exit
}

# Note each cell's master, place and status, and each net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

remove_fillers
global_route -start_incremental

# Repair slew and capacitance on the extracted wires
# Routing can grow a net past the limit at FF alone (37 pins of one softmax
# multiplier net at 337 ps against 320 ps in signoff-4, 316 ps at SS).
if {$electrical > 0} {
  repair_design -slew_margin 10 -cap_margin 10
}

if {$setup < $setup_target} {
  repair_timing -setup -setup_margin $setup_target -repair_tns 100
}

# Repair hold with scan_en released
# The scan links between flops and the paths from scan_en, which switches in
# the mode shift, then get their hold buffers.
if {$hold < 0 || $shift_hold < 0} {
  unset_case_analysis [get_ports scan_en]
  set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 2
  set_dont_use $delay_cells
  set_case_analysis 0 [get_ports scan_en]
}

# Test fault: slow the worst setup paths after the repair
if {$test_fault eq "worse_slack"} {
  source tests/cases/eco_worse_slack.tcl
}

# Find the cells that repair added, resized or swapped
# A swap between Vt flavours keeps the footprint and pins, so it needs no
# new wires.
proc footprint {master_name} {
  regsub {_ASAP7_75t_(L|SL)$} $master_name {} name
  return $name
}
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]} {
    dict set changed_cells $name added
    continue
  }
  lassign [dict get $cells_before $name] old_master
  if {[footprint $old_master] ne [footprint $master]} {
    dict set changed_cells $name resized
  }
}

# Legalize only the new and resized cells
# Every other placed cell is locked, so that no cell moves under its wires.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Test fault: move one locked cell by a site
if {$test_fault eq "move_locked"} {
  set inst [lindex $locked 0]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $site_width}] $y
  puts "eco: test fault moves [$inst getName] by $site_width"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && ![dict exists $changed_cells $name]} {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    lassign [dict get $cells_before $name] old_master x y orient
    if {[lrange $now 1 end] ne [list $x $y $orient]} {
      error "eco: locked cell $name moved"
    }
  }
}

# Take the wires off every net whose pins were added, removed or moved
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    dict set nets $name $net
  }
}

# Add the nets on which an earlier session's router stopped with DRT-1231
set retry_nets 0
if {[file exists $build/11_eco_retry_nets.txt]} {
  set file [open $build/11_eco_retry_nets.txt]
  foreach name [split [string trim [read $file]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: net $name of an earlier DRT-1231 is not in the block"
    }
    if {![dict exists $nets $name]} {
      dict set nets $name $net
      incr retry_nets
    }
  }
  close $file
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $changed_cells] cells added or resized, [dict size $nets] nets to route again ($retry_nets after DRT-1231)"
global_route -end_incremental -congestion_report_file $reports/11_eco_congestion.rpt

# Route the changed nets and stop on any marker
# The marker test fault stops the router after its first pass, which is
# numbered 0 (-droute_end_iter 1 runs two). A missing report stops the stage,
# because the router writes one even when it is empty.
set last_pass 64
if {$test_fault eq "marker"} {
  set last_pass 0
}
file delete -force $reports/11_eco_drc.rpt

# Stop the session where a pin lost its access point
# On a routed block the router can stop with DRT-1231 on a pin of a net that
# the repair did not touch, whose old wire now blocks the pin's access to a
# new neighbour. That net goes on the list for the next session (above).
utl::teeStringBegin
set failed [catch {
  detailed_route \
    -output_drc $reports/11_eco_drc.rpt \
    -droute_end_iter $last_pass \
    -verbose 1
} message]
set log [utl::teeStringEnd]
if {$failed} {
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin_name]} {
    error $message
  }
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: DRT-1231 on $pin_name, whose cell is not in the block"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || [dict exists $nets [$net getName]]} {
    error "eco: DRT-1231 on $pin_name, whose net has no old wire to take off"
  }
  set file [open $build/11_eco_retry_nets.txt a]
  puts $file [$net getName]
  close $file
  puts "eco: DRT-1231 on $pin_name, net [$net getName] listed for the next session"
  exit 3
}
if {![file exists $reports/11_eco_drc.rpt]} {
  error "eco: detailed routing wrote no marker report ($reports/11_eco_drc.rpt)"
}
set report [open $reports/11_eco_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "eco: $markers routing markers"
if {$markers > 0} {
  error "eco: detailed routing left $markers markers ($reports/11_eco_drc.rpt)"
}

# Connect the supply pins of the added cells
# Repair leaves VDD and VSS of its new cells open, and no database is written
# with an open supply pin.
connect_supplies
write_block $build/11_eco_unfilled.odb

# Fill the empty sites again
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
connect_supplies
check_placement -verbose

# Save before extraction, which drops the router's patches
write_block $build/11_eco.odb
write_def $build/11_eco.def
write_verilog $build/11_eco.v
save_picture

# Time the repaired block
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/11_eco.spef
foreach corner $timing_corners {
  read_spef -corner $corner $build/11_eco.spef
}

# Test fault: fail one more setup endpoint with the worst slack kept
if {$test_fault eq "new_failing"} {
  source tests/cases/eco_new_failing.tcl
}

set after_timing [measure_timing "after repair"]
set electrical_after [electrical_violations "after repair"]
if {$electrical_after > $electrical} {
  error "eco: slew and capacitance violations rose from $electrical to $electrical_after"
}

# Stop on any timing figure that got worse
# Each mode, corner and check is compared on its own. A figure is worse when
# its worst slack is more than 0.5 ps below the slack before repair, met or
# not, when its TNS is lower by more than 0.5 ps for each endpoint failing
# after repair, or when more endpoints fail than before. Paths that repair did
# not touch move by up to 0.4 ps between the two extractions (signoff-8, one
# slew buffer), so a smaller tolerance would stop on extraction alone.
set tolerance 0.5
set worse {}
puts "eco timing before and after repair (ps)"
puts [format "%-13s %-6s %-5s %12s %11s %10s %9s %14s %13s  %s" mode corner check \
  worst_before worst_after tns_before tns_after failing_before failing_after result]
dict for {key before} $before_timing {
  lassign $key mode corner check
  lassign $before worst_before tns_before failing_before
  lassign [dict get $after_timing $key] worst_after tns_after failing_after
  set reasons {}
  if {$worst_after < $worst_before - $tolerance} {
    lappend reasons [format "eco: worst %s fell from %.1f to %.1f ps (%s %s)" \
      $check $worst_before $worst_after $mode $corner]
  }
  if {$tns_after < $tns_before - $tolerance * $failing_after} {
    lappend reasons [format "eco: total negative %s slack fell from %.1f to %.1f ps (%s %s)" \
      $check $tns_before $tns_after $mode $corner]
  }
  if {$failing_after > $failing_before} {
    lappend reasons [format "eco: failing %s endpoints rose from %d to %d (%s %s)" \
      $check $failing_before $failing_after $mode $corner]
  }
  puts [format "%-13s %-6s %-5s %12.1f %11.1f %10.1f %9.1f %14d %13d  %s" $mode $corner $check \
    $worst_before $worst_after $tns_before $tns_after $failing_before $failing_after \
    [expr {[llength $reasons] > 0 ? "worse" : "kept"}]]
  lappend worse {*}$reasons
}
foreach reason $worse {
  puts $reason
}
if {[llength $worse] > 0} {
  error "eco: [llength $worse] timing figures got worse in repair, 6_final not written"
}
file copy -force $build/11_eco.odb $build/6_final.odb
file copy -force $build/11_eco.def $build/6_final.def
file copy -force $build/11_eco.v $build/6_final.v
file copy -force $build/11_eco.spef $build/6_final.spef
file mtime $build/6_final.odb [clock seconds]
