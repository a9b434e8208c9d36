# Worst timing paths of the final block
source scripts/clock_gate_views.tcl
source flow/setup.tcl

if {[llength $timing_corners] != 1} {
  error "load exactly one corner (CORNERS), not $timing_corners"
}
set corner [lindex $timing_corners 0]
set mode $::env(MODE)
set session "$corner $mode"
if {$session ni {{SS func} {SS shift} {FF func} {FF shift}}} {
  error "no worst-path section for $mode at $corner"
}
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/6_final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/views/scutum_attn_$corner.spef"}]
set out_dir [expr {[info exists ::env(OUT)] ? $::env(OUT) : $reports}]
file mkdir $out_dir
set out_file $out_dir/worst_paths_${corner}_$mode.txt
file delete -force $out_file

# Read the block and the parasitics of this corner
# A SPEF older than the database belongs to an earlier routing, so it stops
# the report like a missing one.
foreach file [list $odb constraints/$mode.sdc] {
  if {![file exists $file]} {
    error "worst_paths: no $file"
  }
}
if {![file exists $spef]} {
  error "worst_paths: no parasitics file $spef (make views writes it)"
}
if {[file mtime $spef] < [file mtime $odb]} {
  error "worst_paths: $spef is older than $odb"
}
puts "worst_paths: $mode at $corner from $odb and $spef"
read_db $odb
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
source $platform_dir/setRC.tcl
read_spef -corner $corner $spef

# Silence the note on the two asynchronous clocks, which repeats in every report
suppress_message STA 1010
utl::redirectStringBegin
report_parasitic_annotation
set annotation [utl::redirectStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation match unannotated]} {
  error "worst_paths: cannot read the parasitic annotation report"
}
stop_on_unclocked_registers "$mode at $corner"

set report [open $out_file w]
puts $report "$mode at $corner, [file tail $spef] ($unannotated drivers without parasitics), $clock_gate_views"
puts $report ""

# Write the worst path between two pins
proc write_path {report args} {
  utl::redirectStringBegin
  report_checks {*}$args -fields {fanout cap slew} -digits 1 -no_line_splits
  set text [string trim [utl::redirectStringEnd]]
  if {$text eq "" || [string match "*No paths found*" $text]} {
    error "worst_paths: no path for report_checks $args"
  }
  puts $report $text
  puts $report ""
}

proc unit_of {pin} {
  set name [get_full_name $pin]
  return [expr {[string first / $name] < 0 ? "(port)" : [lindex [split $name /] 0]}]
}

# Sort paths by slack and keep the first count
proc worst_of {paths count} {
  set rows [lmap path $paths {list [get_property $path slack] $path}]
  return [lmap row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {lindex $row 1}]
}

# Setup at SS
if {$session eq "SS func"} {
  set paths [worst_of [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 10]
  if {[llength $paths] == 0} {
    error "worst_paths: no setup path at $corner"
  }
  puts "worst_paths: [llength $paths] worst setup endpoints"

  # Group the endpoints by unit, worst unit first
  set units [dict create]
  foreach path $paths {
    dict lappend units [unit_of [get_property $path endpoint]] $path
  }
  puts $report "Worst setup endpoints at $corner by unit, slack in ps"
  puts $report [format "%-16s %8s  %-68s %s" unit slack endpoint startpoint]
  dict for {unit unit_paths} $units {
    foreach path $unit_paths {
      puts $report [format "%-16s %8.1f  %-68s %s" $unit [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
      set unit ""
    }
  }
  puts $report ""
  set worst [lindex $paths 0]
  puts $report "Worst setup path at $corner"
  write_path $report -path_delay max -format full_clock_expanded \
    -from [get_property $worst startpoint] -to [get_property $worst endpoint]

  # Find the die edge of each signal port
  # The port is on the edge that its pin shape is nearest to.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set edge_ports [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND CLOCK} || $name in {core_clk ring_clk}} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
    set distances [list [list north [expr {[$die dy] - $y}]] [list south $y] [list west $x] [list east [expr {[$die dx] - $x}]]]
    set edge [lindex [lsort -real -index 1 $distances] 0 0]
    dict lappend edge_ports "$edge [string tolower [$bterm getIoType]]" [get_ports $name]
  }

  # Time the inputs and outputs of each edge
  # Each port is timed on its own, because the worst path to a register can
  # start at another port of the same edge (query_valid steers every
  # query_data register), and that port would then count as untimed. A
  # search frees the paths of the one before, so each is read at once.
  puts $report "Worst port path of each edge at $corner, slack in ps"
  puts $report [format "%-6s %-7s %5s %6s %8s  %-16s %s" edge ports count timed slack "worst port" "register or macro pin"]
  set groups 0
  foreach edge {north west east south} {
    foreach direction {input output} {
      set key "$edge $direction"
      if {![dict exists $edge_ports $key]} {
        error "worst_paths: no $direction port on the $edge edge"
      }
      set ports [dict get $edge_ports $key]
      set worst_rows {}
      foreach port $ports {
        if {$direction eq "input"} {
          set port_paths [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
        } else {
          set port_paths [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
        }
        if {[llength $port_paths] == 0} {
          continue
        }
        set path [lindex [worst_of $port_paths 1] 0]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        if {$direction eq "input"} {
          lappend worst_rows [list [get_property $path slack] $start $end]
        } else {
          lappend worst_rows [list [get_property $path slack] $end $start]
        }
      }
      if {[llength $worst_rows] == 0} {
        error "worst_paths: no timed path at the $direction ports of the $edge edge"
      }
      lassign [lindex [lsort -real -index 0 $worst_rows] 0] slack port other
      puts $report [format "%-6s %-7s %5d %6d %8.1f  %-16s %s" $edge ${direction}s [llength $ports] \
        [llength $worst_rows] $slack $port $other]
      incr groups
    }
  }
  puts $report ""
  puts "worst_paths: $groups edge and direction groups of ports"
}

# Paths from scan_en in shift
# scan_en switches between the shift and the capture cycles, so it is timed
# in the mode shift only, to the flops' SE pins and the clock gates' test
# enables. Each endpoint counts once, at its worst path.
if {$mode eq "shift"} {
  puts $report "Paths from scan_en in $mode at $corner, slack in ps"
  puts $report [format "%-6s %9s %8s %8s  %s" check endpoints failing worst "worst endpoint"]
  set worst_paths {}
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
      -group_path_count 1000000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      error "worst_paths: no $check path from scan_en in $mode at $corner"
    }
    set slacks [dict create]
    foreach path $paths {
      set slack [get_property $path slack]
      set end [get_full_name [get_property $path endpoint]]
      if {![dict exists $slacks $end] || $slack < [dict get $slacks $end]} {
        dict set slacks $end $slack
      }
    }
    set failing 0
    foreach slack [dict values $slacks] {
      if {$slack < 0} {
        incr failing
      }
    }
    set worst [lindex [worst_of $paths 1] 0]
    set worst_end [get_full_name [get_property $worst endpoint]]
    puts $report [format "%-6s %9d %8d %8.1f  %s" $check [dict size $slacks] $failing \
      [get_property $worst slack] $worst_end]
    puts [format "worst_paths: scan_en %s in %s at %s: %d endpoints, %d failing, worst %.1f ps at %s" \
      $check $mode $corner [dict size $slacks] $failing [get_property $worst slack] $worst_end]
    lappend worst_paths $check $delay $worst_end
  }
  puts $report ""
  foreach {check delay end} $worst_paths {
    puts $report "Worst $check path from scan_en in $mode at $corner"
    write_path $report -path_delay $delay -format full_clock_expanded -from [get_ports scan_en] -to [get_pins $end]
  }
}

# Hold at FF
if {$corner eq "FF"} {
  set paths [worst_of [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 1]
  if {[llength $paths] == 0} {
    error "worst_paths: no hold path in $mode at $corner"
  }
  set worst [lindex $paths 0]
  puts $report [format "Worst hold path in %s at %s, slack %.1f ps" $mode $corner [get_property $worst slack]]
  write_path $report -path_delay min -format full \
    -from [get_property $worst startpoint] -to [get_property $worst endpoint]
}
close $report
puts "worst_paths: wrote $out_file"
