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
