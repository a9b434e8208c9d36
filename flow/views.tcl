# Hand-off views, one corner and mode a session
# With several corners loaded, the fast view would get the slow corner's
# clock-to-output and hide hold misses at the top, so make calls this once
# for each corner and mode.
source [file dirname [info script]]/setup.tcl

if {[llength $timing_corners] != 1} {
  error "load exactly one corner (CORNERS), not $timing_corners"
}
set corner [lindex $timing_corners 0]
set mode $::env(MODE)
set views $build/views
file mkdir $views
read_db $build/6_final.odb
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
source $platform_dir/setRC.tcl

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/scutum_attn_$corner.spef
read_spef $views/scutum_attn_$corner.spef

# Write the timing reports
report_timing_summary $views/scutum_attn_${mode}_setup_$corner.txt
utl::redirectFileBegin $views/scutum_attn_${mode}_hold_$corner.txt
report_checks -path_delay min -group_path_count 20 -format end -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 1
utl::redirectFileEnd

# Write the timing model with ideal drivers at the inputs
# write_timing_model adds the input driving cell's delay to every arc, the
# clock port's included, which gives the top a hold margin that flat timing
# does not have.
if {$mode eq "func"} {
  set_drive 0 [all_inputs]
  write_timing_model -library_name scutum_attn_$corner $views/scutum_attn_$corner.lib
}

# Write the corner-free views once
if {$corner eq "SS" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/scutum_attn.lef
  write_verilog $views/scutum_attn.v
  foreach sdc_mode {func shift} {
    file copy -force constraints/$sdc_mode.sdc $views/scutum_attn_$sdc_mode.sdc
  }
}
puts "views: $mode at $corner written to $views"
