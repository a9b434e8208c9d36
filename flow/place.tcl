# Detailed placement
source [file dirname [info script]]/setup.tcl

read_db $build/5_global_place.odb
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells

# Release the pin-side channels
# The detailed placer takes the 50% blockages as full ones, so they are
# removed once global placement has kept half of each channel free.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
connect_supplies

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at SS with ideal clocks
estimate_parasitics -placement
report_timing_summary $reports/6_place_timing.txt
utl::redirectFileBegin $reports/6_place_cells.txt
report_design_area
report_cell_usage -verbose
utl::redirectFileEnd

# Save a picture of the placed block
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $build/6_place.png

write_block $build/6_place.odb
write_verilog $build/6_place.v
