# Hold misses by cause
# Times a database with one corner loaded, in one mode, and splits each hold
# miss into the parts of its check: the launch and capture clock arrivals,
# the common path credit, the data path and the library hold time. Each
# register pair is placed on the clock tree by the last net that its two
# clock paths share.
# Usage: ODB=db MODE=func|shift CORNERS=SS|FF BUILD_DIR=dir [SPEF=file] [MARGIN=ps]
#        [SCAN_EN_FREE=1 | SCAN_EN_HIGH=1] [KIT_CLOCK_GATES=1]
#        openroad -exit -no_init scripts/hold_report.tcl
# SCAN_EN_HIGH holds scan_en at 1, as in the shift cycles themselves.
source [file dirname [info script]]/clock_gate_views.tcl
source [file dirname [info script]]/../flow/setup.tcl

if {[llength $timing_corners] != 1} {
  error "load exactly one corner (CORNERS), not $timing_corners"
}
set corner [lindex $timing_corners 0]
set mode $::env(MODE)
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 0.0}]
read_db $::env(ODB)
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set label $mode
if {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)} {
  unset_case_analysis [get_ports scan_en]
  set label ${mode}_scan_en_free
}
if {[info exists ::env(SCAN_EN_HIGH)] && $::env(SCAN_EN_HIGH)} {
  set_case_analysis 1 [get_ports scan_en]
  set label ${mode}_scan_en_high
}
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
stop_on_unclocked_registers "$label at $corner"

# Walk a clock pin up the tree
# Returns the nets from the register's leaf net to the port's net, each with
# the pin that drives it. Buffers, inverters and clock gates are passed.
array set chain_of {}
proc clock_chain {iterm} {
  global chain_of
  set net [$iterm getNet]
  set start [$net getName]
  if {[info exists chain_of($start)]} {
    return $chain_of($start)
  }
  set chain {}
  while {1} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      lappend chain [list [$net getName] ""]
      break
    }
    set inst [$driver getInst]
    lappend chain [list [$net getName] "[$inst getName]/[[$driver getMTerm] getName]"]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set input ""
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
          set input $other
        }
      }
      if {$input eq ""} {
        break
      }
      set net [$input getNet]
    }
  }
  set chain_of($start) $chain
  return $chain
}

proc pin_arrival {name kind} {
  if {$name eq ""} {
    return 0.0
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin $name"
  }
  set value [get_property $pin $kind]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "no clock arrival at $name"
  }
  return $value
}

# Kind of a branch point: leaf (same leaf net), gate (same clock gate's
# subtree), trunk (apart above any gate or leaf)
proc branch_kind {launch capture common_index} {
  if {$common_index == 0} {
    return leaf
  }
  set gated 0
  foreach entry [lrange $capture 0 [expr {$common_index - 1}]] {
    if {[string match *GCLK [lindex $entry 1]]} {
      set gated 1
    }
  }
  return [expr {$gated ? "apart" : "gate"}]
}

set uncertainty 8.0
set paths [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 -slack_max $margin]
set report [open $build/reports/hold_${label}_$corner.txt w]
puts $report "hold misses in $label at $corner, slack below $margin ps, $parasitics, $clock_gate_views"
puts $report "database $::env(ODB)"
puts $report ""
array set count {}
array set sum {}
set records {}

# Read the paths before any other query, which would free them
set ends {}
foreach path $paths {
  set end_pin [get_property $path endpoint]
  set clock_pin ""
  if {![get_property $end_pin is_port]} {
    set clock_pin [get_property $path endpoint_clock_pin]
  }
  set points [get_property $path points]
  lappend ends [list [get_property $path slack] $end_pin [get_property $path startpoint] \
    [get_property [lindex $points end] arrival] $clock_pin]
}
set path_count [llength $paths]
unset paths

foreach end $ends {
  lassign $end slack end_pin start_pin arrival clock_pin
  set end_name [get_full_name $end_pin]
  set required [expr {$arrival - $slack}]
  set pin_name [file tail $end_name]
  if {[get_property $end_pin is_port]} {
    set class output
  } elseif {$clock_pin eq "" || [get_property $start_pin is_port]} {
    set class input
  } elseif {$pin_name eq "SI"} {
    set class scan
  } elseif {[string match fake* [get_property [get_cells -of_objects $end_pin] ref_name]]} {
    set class sram
  } else {
    set class data
  }
  set kind -
  set skew 0.0
  set ocv 0.0
  set credit 0.0
  set data 0.0
  set hold_time 0.0
  set launch_inst [sta::sta_to_db_inst [get_cells -of_objects $start_pin]]
  if {$class in {scan data sram} && [$launch_inst findITerm CLK] ne "NULL"} {
    set launch_iterm [$launch_inst findITerm CLK]
    set capture_iterm [sta::sta_to_db_pin $clock_pin]
    set launch_name "[$launch_inst getName]/CLK"
    set capture_name "[[$capture_iterm getInst] getName]/[[$capture_iterm getMTerm] getName]"
    set launch [clock_chain $launch_iterm]
    set capture [clock_chain $capture_iterm]
    set launch_nets {}
    foreach entry $launch {
      lappend launch_nets [lindex $entry 0]
    }
    set common_index -1
    set index 0
    foreach entry $capture {
      if {[lindex $entry 0] in $launch_nets} {
        set common_index $index
        break
      }
      incr index
    }
    if {$common_index < 0} {
      error "$launch_name and $capture_name share no clock net"
    }
    set kind [branch_kind $launch $capture $common_index]
    set common_driver [lindex [lindex $capture $common_index] 1]
    set credit [expr {[pin_arrival $common_driver arrival_max_rise] - [pin_arrival $common_driver arrival_min_rise]}]
    set launch_early [pin_arrival $launch_name arrival_min_rise]
    set launch_late [pin_arrival $launch_name arrival_max_rise]
    set capture_early [pin_arrival $capture_name arrival_min_rise]
    set capture_late [pin_arrival $capture_name arrival_max_rise]
    set skew [expr {($capture_late + $capture_early) / 2.0 - ($launch_late + $launch_early) / 2.0}]
    set ocv [expr {($capture_late - $capture_early) / 2.0 + ($launch_late - $launch_early) / 2.0 - $credit}]
    set data [expr {$arrival - $launch_early}]
    set hold_time [expr {$required - ($capture_late - $credit) - $uncertainty}]
  }
  foreach key [list $class "$class,$kind"] {
    if {![info exists count($key)]} {
      set count($key) 0
      foreach field {slack skew ocv data hold_time} {
        set sum($key,$field) 0.0
      }
    }
    incr count($key)
    foreach field {slack skew ocv data hold_time} {
      set sum($key,$field) [expr {$sum($key,$field) + [set $field]}]
    }
  }
  lappend records [list $slack $class $kind $skew $ocv $credit $data $hold_time $end_name [get_full_name $start_pin]]
}

# Summary by class and branch point
puts $report [format "%-14s %7s %9s %9s %9s %9s %9s" class misses slack skew ocv data hold_lib]
foreach key [lsort [array names count]] {
  set n $count($key)
  set line [format "%-14s %7d" $key $n]
  foreach field {slack skew ocv data hold_time} {
    append line [format " %9.1f" [expr {$sum($key,$field) / $n}]]
  }
  puts $report $line
}
puts $report ""
puts $report "Means in ps. skew: capture minus launch clock arrival, at the mean of"
puts $report "early and late. ocv: derate on the clock paths below their last common"
puts $report "net. data: launch clock to data arrival. hold_lib: the capture pin's"
puts $report "hold time. leaf: one leaf net; gate: apart below a clock gate or the"
puts $report "ungated part; apart: on different sides of a clock gate."
puts $report ""

# The worst and the median miss in detail
set sorted [lsort -real -index 0 $records]
puts $report [format "%8s %-6s %-6s %7s %7s %7s %7s %7s  %s" slack class kind skew ocv credit data hold endpoint]
foreach record [lrange $sorted 0 19] {
  lassign $record slack class kind skew ocv credit data hold_time end_name start_name
  puts $report [format "%8.1f %-6s %-6s %7.1f %7.1f %7.1f %7.1f %7.1f  %s <- %s" $slack $class $kind $skew $ocv $credit $data $hold_time $end_name $start_name]
}
close $report
if {[llength $sorted]} {
  set worst [lindex [lindex $sorted 0] 8]
  set median [lindex [lindex $sorted [expr {[llength $sorted] / 2}]] 8]
  utl::redirectFileAppendBegin $build/reports/hold_${label}_$corner.txt
  foreach {title name} [list "Worst miss" $worst "Median miss" $median] {
    puts "\n$title"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports $name]
    }
    report_checks -path_delay min -to $pin -format full_clock_expanded -digits 1
  }
  utl::redirectFileEnd
}
puts "hold_report: $path_count endpoints below $margin ps in $label at $corner, [file normalize $build/reports/hold_${label}_$corner.txt]"
