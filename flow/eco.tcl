# Timing repair on the routed block (ECO)
# The routed block is extracted, setup is repaired at SS and hold at both
# corners, as in the clock tree and global routing steps, and only the nets
# whose cells were added, resized or moved are routed again. Where nothing is
# left to repair, the routed block is saved unchanged as the final one.
source [file dirname [info script]]/setup.tcl

read_db $build/10_route.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Save the routed block's DEF before extraction
# Extraction drops the router's patches, and a DEF written after it left 14
# M2 patches out of the GDS (lvs on route-8).
write_def $build/10_route.def

# Extract the routed wires
# The platform has one set of extraction rules, read for every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/10_route.spef
foreach corner $timing_corners {
  read_spef -corner $corner $build/10_route.spef
}

proc save_picture {} {
  global build
  save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $build/6_final.png
}

proc report_slack {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco %s: worst setup %.1f ps, worst hold %.1f ps" $label $setup $hold]
  return [list $setup $hold]
}
lassign [report_slack "before repair"] setup hold

# Repair only what fails
# ECO_REPAIR = 0 saves the routed block unchanged. The repair's detailed
# routing crashed on route-8 (eco-1), so make runs without it by default.
if {$::env(ECO_REPAIR) == 0 || ($setup >= 0 && $hold >= 0)} {
  puts "eco: no repair (ECO_REPAIR $::env(ECO_REPAIR))"
  file copy -force $build/10_route.odb $build/6_final.odb
  file copy -force $build/10_route.def $build/6_final.def
  file mtime $build/6_final.odb [clock seconds]
  write_verilog $build/6_final.v
  save_picture
  exit
}

# Note each cell's master and place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental
if {$setup < 0} {
  repair_timing -setup -setup_margin 0 -repair_tns 100
}
# scan_en is released so that the scan links between flops get their hold
# buffers, and its own paths are left out: both sign-off modes hold it
# constant, so no path from it is timed there. The false path stays, and
# changes nothing once scan_en is held at 0 again.
if {$hold < 0} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 2
  set_dont_use $delay_cells
  set_case_analysis 0 [get_ports scan_en]
}
detailed_placement

# Take the wires off every net of a new, resized or moved cell
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells added, resized or moved, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/11_eco_congestion.rpt

# Route the changed nets and fill again
detailed_route \
  -output_drc $reports/11_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
write_db $build/11_eco_unfilled.odb
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Save before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
save_picture

# Time the repaired block
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $timing_corners {
  read_spef -corner $corner $build/6_final.spef
}
report_slack "after repair"
