# Hold slack by endpoint at the global routes or the extracted routes
if {![info exists ::env(OUT)] || $::env(OUT) eq ""} {
  error "route_estimate: set OUT"
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set parasitics [expr {$spef eq "" ? "global_route" : "extracted"}]

# Time the global routes in the stage's own session
# Neither the database nor the guide file keeps the router's routes
# (GRT-0008), and routing 9_global_route again in a session of its own gives
# other routes than the stage's, so the stage itself runs again from
# 8_cts.odb in BUILD_DIR, with both corners as in the flow. Its database must
# equal the one that was routed, which the caller checks. A routed database
# gives no estimate at all, since global_route there leaves pins without a
# route (EST-0026).
if {$parasitics eq "global_route"} {
  if {![file exists $::env(BUILD_DIR)/8_cts.odb]} {
    error "route_estimate: no $::env(BUILD_DIR)/8_cts.odb"
  }
  puts "route_estimate: global routing stage from $::env(BUILD_DIR)/8_cts.odb"
  source [file dirname [info script]]/../flow/global_route.tcl
  set odb $build/9_global_route.odb
  utl::teeStringBegin
  set status [catch {estimate_parasitics -global_routing} message]
  set log [utl::teeStringEnd]
} else {
  source [file dirname [info script]]/../flow/setup.tcl
  if {[llength $timing_corners] != 1} {
    error "route_estimate: load exactly one corner (CORNERS), not $timing_corners"
  }
  if {![info exists ::env(ODB)]} {
    error "route_estimate: set ODB"
  }
  set odb $::env(ODB)
  foreach file [list $odb $spef constraints/func.sdc] {
    if {![file exists $file]} {
      error "route_estimate: no $file"
    }
  }
  puts "route_estimate: extracted at $timing_corners from $odb and $spef"

  # Read the constraints before the parasitics, as the stage does
  read_db $odb
  set ::clock_tree_built 1
  read_constraints constraints/func.sdc
  source $platform_dir/setRC.tcl
  utl::teeStringBegin
  set status [catch {read_spef -corner [lindex $timing_corners 0] $spef} message]
  set log [utl::teeStringEnd]
}
if {$status} {
  error "route_estimate: $message"
}
set pattern {^.*WARNING (EST|GRT|STA|ODB|ORD).*$}
set warnings [regexp -all -line $pattern $log]
if {$warnings > 0} {
  regexp -line $pattern $log first
  error "route_estimate: $warnings warnings while annotating, the first: $first"
}

# Check that every driver with a load has parasitics
set block [ord::get_db_block]
utl::teeStringBegin
report_parasitic_annotation
set log [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $log match unannotated]} {
  error "route_estimate: cannot read the parasitic annotation report"
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      incr floating
    }
  }
}
if {$unannotated > $floating} {
  error "route_estimate: $unannotated drivers without parasitics, only $floating of them drive nothing"
}
puts "route_estimate: $unannotated drivers without parasitics, $floating drive nothing"

# Release scan_en as the hold repair does
# The repair times the paths from scan_en too, since it switches in the mode
# shift.
unset_case_analysis [get_ports scan_en]
suppress_message STA 1010

# Write each endpoint's worst hold path at one corner
proc write_endpoints {corner file} {
  global parasitics odb spef
  set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 -endpoint_path_count 1]
  set records {}
  foreach path $paths {
    lappend records [list [get_property $path endpoint] [get_property $path startpoint] [get_property $path slack]]
  }
  unset paths
  array set worst {}
  foreach record $records {
    lassign $record end_pin start_pin slack
    set end_name [get_full_name $end_pin]
    if {[get_property $end_pin is_port]} {
      set class output
    } else {
      set pin_name [get_property $end_pin lib_pin_name]
      if {[string match fake* [get_property [get_cells -of_objects $end_pin] ref_name]]} {
        set class sram
      } elseif {$pin_name eq "SI"} {
        set class scan
      } elseif {$pin_name eq "D"} {
        set class data
      } else {
        set class other
      }
    }
    if {![info exists worst($end_name)] || $slack < [lindex $worst($end_name) 1]} {
      set worst($end_name) [list $class $slack [get_full_name $start_pin]]
    }
  }
  file mkdir [file dirname $file]
  set report [open $file w]
  puts $report "# route_estimate $parasitics $corner [file normalize $odb] [expr {$spef eq "" ? "-" : [file normalize $spef]}]"
  puts $report "# endpoint class slack_ps startpoint"
  foreach end_name [lsort [array names worst]] {
    lassign $worst($end_name) class slack start_name
    puts $report [format "%s %s %.2f %s" $end_name $class $slack $start_name]
  }
  puts $report "# end [array size worst] endpoints"
  close $report
  puts "route_estimate: [array size worst] endpoints at $corner ($parasitics) in $file"
}

foreach corner $timing_corners {
  write_endpoints $corner $::env(OUT)/${parasitics}_$corner.txt
}
