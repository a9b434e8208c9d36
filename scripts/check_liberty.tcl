# Flat port timing for the Liberty model check
source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/port_paths.tcl

if {[llength $timing_corners] != 1} {
  error "load exactly one corner (CORNERS), not $timing_corners"
}
set corner [lindex $timing_corners 0]
set odb $build/6_final.odb
set spef $build/views/scutum_attn_$corner.spef
foreach file [list $odb $spef] {
  if {![file exists $file]} {
    error "check_liberty: $file is missing"
  }
}
if {[file mtime $spef] < [file mtime $odb]} {
  error "check_liberty: $spef is older than $odb, so make views first"
}

# Time the extracted block as the model was written
read_db $odb
set ::clock_tree_built 1
read_model_constraints $::env(OUT_DIR)/func_model.sdc
read_spef $spef
write_port_paths $::env(OUT_DIR)/ports_$corner.json 5.0
