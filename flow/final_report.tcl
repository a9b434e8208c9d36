# Routed timing, one corner a session
source [file dirname [info script]]/setup.tcl

if {[llength $timing_corners] != 1} {
  error "load exactly one corner (CORNERS), not $timing_corners"
}
set corner [lindex $timing_corners 0]
read_db $build/6_final.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl

# Extract the routed wires
# The platform has one set of extraction rules, used at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final_$corner.spef

# Time with the extracted wires
# Extraction alone leaves the estimate in use, so the SPEF is read back.
read_spef $build/6_final_$corner.spef

# Report setup, hold and the electrical limits
report_timing_summary $reports/6_final_timing_$corner.txt
utl::redirectFileBegin $reports/6_final_checks_$corner.txt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
puts "final_report: $corner done"
