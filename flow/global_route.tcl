# Global routing
source [file dirname [info script]]/setup.tcl

read_db $build/8_cts.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Route signals on M2 to M7
# M1 holds the cell pins and rails, and M8 and M9 belong to the top.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-M7 0.3

global_route -congestion_iterations 30 \
  -congestion_report_file $reports/9_congestion.rpt \
  -verbose

# Repair timing on the global routes
# Setup fell by 41 ps from the clock tree's estimate to the global routes
# (route-1), at clock-gate enables whose gate is clocked 190 ps before the
# registers that launch them, and scan links were 7.7 ps short of hold. Setup
# is repaired at SS with the functional constraints, hold at both corners with
# scan_en released, as in the clock tree step. The moved cells are then
# legalized and their nets routed again.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_case_analysis [get_ports scan_en]
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 3 -max_buffer_percent 10
set_dont_use $delay_cells
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_congestion_incremental.rpt
global_connect
check_placement -verbose

# Time the routed estimate at both corners
estimate_parasitics -global_routing
report_timing_summary $reports/9_global_route_timing.txt
utl::redirectFileBegin $reports/9_global_route_hold.txt
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner $timing_corners {
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end -digits 1
}
report_checks -path_delay min -format full_clock_expanded -digits 1
utl::redirectFileEnd

write_guides $build/9_global_route.guide
write_db $build/9_global_route.odb
