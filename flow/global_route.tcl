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

# Repair slew and capacitance with a margin
# The placement estimate showed no pin over Liberty's 320 ps, and no step
# repaired them after it. At the global routes ten pins were over, and
# detailed routing then grew the wire of one u_kv_ingress/u_pool net from
# 15.9 to 20.1 fF, which took its far loads from 256 to 331 ps at SS
# (signoff-1). The 25% margin covers that growth.
repair_design -slew_margin 25 -cap_margin 10

# Repair setup at SS
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_case_analysis [get_ports scan_en]
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $delay_cells

# Repair hold to 8 ps, the paths from scan_en included
# The margin is the 99th percentile of the global routes' optimism against
# the extracted routes at FF, over the endpoints that the global routes put
# within 30 ps of a hold miss (route-estimate, make hold-estimate). The 15 ps
# of release 1.0 cost 1,645 delay cells, most of them on scan links that the
# global routes read within 3 ps of extraction. The ECO stage repairs the
# few endpoints that extract worse than the margin. scan_en switches in the
# mode shift, so its paths to the SE pins and the clock gates' test enables
# are repaired with the rest.
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
set_dont_use $delay_cells
set_case_analysis 0 [get_ports scan_en]

# Repair slew again after the hold buffers
# The hold buffers load some nets past the slew limit again.
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_congestion_incremental.rpt
connect_supplies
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
write_block $build/9_global_route.odb
