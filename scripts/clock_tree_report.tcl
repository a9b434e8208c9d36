# Clock tree skew and insertion delay
source flow/setup.tcl

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  error "no database (set ODB)"
}
if {[llength $timing_corners] != 1} {
  error "load exactly one corner (CORNERS), not $timing_corners"
}
set corner [lindex $timing_corners 0]
set odb $::env(ODB)
set stage [file rootname [file tail $odb]]
puts "clock_tree_report: $stage at $corner"
read_db $odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl

# Annotate the wires
# A routed block is timed from the extracted SPEF of this corner, by default
# the hand-off views' file beside the database. Extraction alone leaves the
# timer without wire parasitics, which read the tree 108 ps short at SS, so a
# routed block without its SPEF stops here. A placed block is estimated with
# the clock wires on M5, as the tree was built.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set spef $::env(SPEF)
  } else {
    set spef [file join [file dirname $odb] views scutum_attn_$corner.spef]
  }
  if {![file exists $spef]} {
    error "routed database $odb but no parasitics file $spef (set SPEF, or make views first)"
  }
  if {[file mtime $spef] < [file mtime $odb]} {
    error "parasitics file $spef is older than $odb"
  }
  read_spef -corner $corner $spef
  set source [file tail $spef]

  # Check that every clock net is annotated
  # The tree builder's dummy loads drive no net, so they stay unannotated.
  set clock_nets {}
  set queue {}
  foreach port {core_clk ring_clk} {
    lappend queue [[[ord::get_db_block] findBTerm $port] getNet]
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $clock_nets [$net getName]]} {
      continue
    }
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|CKINV|ICG|HB)} $master]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::redirectStringEnd]
  set missing {}
  foreach line [lrange [split [string trim $annotation] "\n"] 1 end] {
    set name [string trim $line]
    if {[regexp {^Found} $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$pin ne "NULL"} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } elseif {$bterm ne "NULL"} {
      set net [$bterm getNet]
    } else {
      error "unannotated driver $name is in neither the netlist nor the ports"
    }
    if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
      lappend missing $name
    }
  }
  puts "clock_tree_report: [dict size $clock_nets] clock nets, [lindex [split $annotation] 1] drivers without parasitics, [llength $missing] of them on the clock tree"
  if {[llength $missing]} {
    error "[llength $missing] clock drivers have no parasitics in $spef, first [lindex $missing 0]"
  }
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
# The port registers must stay within 5% of the core_clk period of the mean
# clock arrival, on which the port budgets are counted.
set port_spread_limit 58.8
set failures {}
set report_file $reports/clock_tree_${stage}_$corner.txt
set report [open $report_file w]
puts $report "Clock tree of $stage at $corner, parasitics from $source, latencies in ps"
puts $report ""
puts $report [format "%-9s %-15s %6s %8s %8s %8s %8s %8s" clock sinks count min mean max skew to_mean]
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
  set ports {}
  foreach flop $flops {
    if {[dict exists $port_registers [lindex $flop 0]]} {
      lappend ports [lindex $flop 1]
    }
  }
  set rows [list registers $values]
  if {[llength $ports]} {
    lappend rows "port registers" $ports
  }
  if {[llength $macros]} {
    lappend rows "SRAM pins" $macros
  }
  foreach {kind list} $rows {
    set low [tcl::mathfunc::min {*}$list]
    set high [tcl::mathfunc::max {*}$list]
    puts $report [format "%-9s %-15s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $clock $kind [llength $list] $low \
      [expr {[tcl::mathop::+ {*}$list] / [llength $list]}] $high [expr {$high - $low}] \
      [expr {max($high - $mean, $mean - $low)}]]
  }
  set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  set port_offset 0.0
  foreach value $ports {
    set port_offset [expr {max($port_offset, abs($value - $mean))}]
  }
  puts [format "clock_tree_report: %s %d registers, insertion %.1f ps, skew %.1f ps, %d port registers within %.1f ps of the mean" \
    $clock [llength $values] $mean $skew [llength $ports] $port_offset]
  if {$port_offset > $port_spread_limit} {
    lappend failures [format "FAIL port registers of %s %.1f ps from the mean at %s, limit %.1f ps" $clock $port_offset $corner $port_spread_limit]
  }
}

# Break the insertion down by stage
# Each register's clock path is walked from its pin to the port. A stage's
# share is the latency gained from the output of the driver before it to
# its own output, wire included. The leaf share ends at the register's pin.
proc stage_kind {inst last} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match ICG* $master]} {
    return gate
  } elseif {[string match clkbal_* $name]} {
    return balance
  } elseif {$last} {
    return leaf
  }
  return trunk
}
array set driver_latency {}
proc driver_latency {iterm} {
  global driver_latency
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {![info exists driver_latency($name)]} {
    set driver_latency($name) [latency [sta::find_pin $name]]
  }
  return $driver_latency($name)
}
puts $report ""
puts $report "Insertion by stage (mean share of each register's latency; root: port to the root buffer's output)"
puts $report [format "%-9s %-9s %6s %8s %8s %8s %8s %8s %8s %8s" clock registers count root trunk gate balance leaf total stages]
foreach clock {core_clk ring_clk} {
  array unset share
  array set share {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set drivers {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq ""} {
        break
      }
      set drivers [linsert $drivers 0 $driver]
      set inst [$driver getInst]
      set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
      if {$input eq "NULL"} {
        error "clock path of [get_full_name $pin] passes [$inst getName], which is no buffer or clock gate"
      }
      set net [$input getNet]
    }
    set group ungated
    foreach driver $drivers {
      if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set group gated
      }
    }
    set previous [driver_latency [lindex $drivers 0]]
    set parts [dict create root $previous trunk 0.0 gate 0.0 balance 0.0 leaf 0.0]
    set count [llength $drivers]
    for {set index 1} {$index < $count} {incr index} {
      set driver [lindex $drivers $index]
      set now [driver_latency $driver]
      set kind [stage_kind [$driver getInst] [expr {$index == $count - 1}]]
      dict set parts $kind [expr {[dict get $parts $kind] + $now - $previous}]
      set previous $now
    }
    set total [latency $pin]
    set kind [expr {$count > 1 ? [stage_kind [[lindex $drivers end] getInst] 1] : "leaf"}]
    dict set parts $kind [expr {[dict get $parts $kind] + $total - $previous}]
    foreach key [list $group all] {
      if {![info exists share($key,count)]} {
        set share($key,count) 0
        foreach field {root trunk gate balance leaf total stages} {
          set share($key,$field) 0.0
        }
      }
      incr share($key,count)
      dict for {field value} $parts {
        set share($key,$field) [expr {$share($key,$field) + $value}]
      }
      set share($key,total) [expr {$share($key,total) + $total}]
      set share($key,stages) [expr {$share($key,stages) + $count}]
    }
  }
  foreach key {all ungated gated} {
    if {![info exists share($key,count)]} {
      continue
    }
    set n $share($key,count)
    set line [format "%-9s %-9s %6d" $clock $key $n]
    foreach field {root trunk gate balance leaf total stages} {
      append line [format " %8.1f" [expr {$share($key,$field) / $n}]]
    }
    puts $report $line
  }
}

# Count the balance cells in series
# The longest run of balance cells (clkbal_*) or builder's delay buffers
# (delaybuf_*) on any clock path, registers and SRAM pins alike.
set longest_series 0
set longest_pin ""
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set run 0
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[regexp {^(clkbal|delaybuf)_} [$driver getName]]} {
      incr run
      if {$run > $longest_series} {
        set longest_series $run
        set longest_pin [get_full_name $pin]
      }
    } else {
      set run 0
    }
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
}

# Add the worst clock pin slew of registers and SRAMs
puts $report ""
puts $report [format "longest series of balance cells or delay buffers %d, at %s" $longest_series $longest_pin]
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
foreach failure $failures {
  puts $report $failure
}
close $report
puts "clock_tree_report: wrote $report_file"
foreach failure $failures {
  puts $failure
}
if {[llength $failures]} {
  error "[llength $failures] clock tree limits missed"
}
