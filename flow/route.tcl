# Detailed routing
source [file dirname [info script]]/setup.tcl

read_db $build/9_global_route.odb
read_guides $build/9_global_route.guide
set_routing_layers -signal M2-M7 -clock M4-M7

# Route on M2 to M7
detailed_route \
  -output_drc $reports/10_route_drc.rpt \
  -drc_report_iter_step 4 \
  -droute_end_iter 64 \
  -save_guide_updates \
  -verbose 1

# Save the routes before filling
write_block $build/10_route_unfilled.odb

# Fill the empty sites
# A gap beside an SLVT cell takes an SLVT filler (DPL-0050 without one).
# Filler only, because decap cells added after routing can break spacing to
# the wires.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
connect_supplies
check_placement -verbose

# Save the routed block
# Timing repair on it (eco.tcl) then writes the final block.
write_block $build/10_route.odb
