# Detailed routing
source [file dirname [info script]]/setup.tcl

read_db $build/9_global_route.odb
read_guides $build/9_global_route.guide
set_routing_layers -signal M2-M7 -clock M4-M7

# Connect the supply pins of the port buffers
# global_connect skips a cell marked dont_touch (ODB-0383), and the port
# buffers carry that mark from scan stitching on, so their supply pins are
# joined here with the mark lifted for the moment.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch false
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch true
}
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "$open_supplies supply pins left unconnected"
}
puts "route: supply pins of [llength $held] dont_touch cells connected"

# Route on M2 to M7
detailed_route \
  -output_drc $reports/10_route_drc.rpt \
  -drc_report_iter_step 4 \
  -droute_end_iter 64 \
  -save_guide_updates \
  -verbose 1

# Save the routes before filling
write_db $build/10_route_unfilled.odb

# Fill the empty sites
# A gap beside an SLVT cell takes an SLVT filler (DPL-0050 without one).
# Filler only, because decap cells added after routing can break spacing to
# the wires.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Save the routed block
# Timing repair on it (eco.tcl) then writes the final block.
write_db $build/10_route.odb
