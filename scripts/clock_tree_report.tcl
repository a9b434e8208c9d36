# Clock tree skew and insertion delay
source flow/setup.tcl

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  error "no database (set ODB)"
}
if {[llength $timing_corners] != 1} {
  error "load exactly one corner (CORNERS), not $timing_corners"
}
set corner [lindex $timing_corners 0]
set stage [file rootname [file tail $::env(ODB)]]
puts "clock_tree_report: $stage at $corner"
read_db $::env(ODB)
set ::clock_tree_built 1
read_constraints constraints/func.sdc

# Annotate the wires
# A SPEF is read when one is given. Otherwise a routed database is
# extracted, and a placed one is estimated with the clock wires on M5, as the
# tree was built.
source $platform_dir/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF)]} {
  if {![file exists $::env(SPEF)]} {
    error "no parasitics file $::env(SPEF)"
  }
  read_spef $::env(SPEF)
  set source "[file tail $::env(SPEF)]"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set source extracted
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "placement estimate"
}
puts "clock_tree_report: parasitics from $source"

# Read the latency of a clock pin in ps
# The latency is taken midway between the early and the late arrival of the
# rising edge, as the port budgets count it.
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {([sta::time_sta_ui [$late arrival]] + [sta::time_sta_ui [$early arrival]]) / 2.0}]
}

# Find the registers on port paths
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {core_clk ring_clk core_rst_n ring_rst_n scan_en}} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
}
puts "clock_tree_report: [dict size $port_registers] registers on port paths"

# Measure each clock
set report_file $reports/clock_tree_${stage}_$corner.txt
set report [open $report_file w]
puts $report "Clock tree of $stage at $corner, parasitics from $source, latencies in ps"
puts $report ""
puts $report [format "%-9s %-10s %6s %8s %8s %8s %8s %12s" clock sinks count min mean max skew ports_to_mean]
foreach clock {core_clk ring_clk} {
  set flops {}
  set macros {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set value [latency $pin]
    if {[string match fake* [get_property $cell ref_name]]} {
      lappend macros $value
    } else {
      lappend flops [list [get_full_name $cell] $value]
    }
  }
  if {![llength $flops]} {
    error "$clock reaches no register"
  }
  set values [lmap flop $flops {lindex $flop 1}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set port_offset 0.0
  set port_count 0
  foreach flop $flops {
    if {[dict exists $port_registers [lindex $flop 0]]} {
      set port_offset [expr {max($port_offset, abs([lindex $flop 1] - $mean))}]
      incr port_count
    }
  }
  set min [tcl::mathfunc::min {*}$values]
  set max [tcl::mathfunc::max {*}$values]
  puts $report [format "%-9s %-10s %6d %8.1f %8.1f %8.1f %8.1f %12s" $clock registers [llength $values] \
    $min $mean $max [expr {$max - $min}] [format "%.1f (%d)" $port_offset $port_count]]
  if {[llength $macros]} {
    set macro_min [tcl::mathfunc::min {*}$macros]
    set macro_max [tcl::mathfunc::max {*}$macros]
    puts $report [format "%-9s %-10s %6d %8.1f %8.1f %8.1f %8.1f %12s" $clock "SRAM pins" [llength $macros] \
      $macro_min [expr {[tcl::mathop::+ {*}$macros] / [llength $macros]}] $macro_max \
      [expr {$macro_max - $macro_min}] -]
  }
  puts [format "clock_tree_report: %s %d registers, insertion %.1f ps, skew %.1f ps, port registers within %.1f ps of the mean" \
    $clock [llength $values] $mean [expr {$max - $min}] $port_offset]
}

# Add the worst clock pin slew of registers and SRAMs
puts $report ""
foreach kind {registers SRAMs} {
  set worst_slew 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set macro [string match fake* [get_property [get_cells -of_objects $pin] ref_name]]
    if {$macro != ($kind eq "SRAMs")} {
      continue
    }
    set slew [get_property $pin slew_max_rise]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $report [format "worst clock pin slew of the %s %.1f ps at %s" $kind $worst_slew $worst_pin]
}
close $report
puts "clock_tree_report: wrote $report_file"
