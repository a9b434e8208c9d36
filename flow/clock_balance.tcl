# Balance the branches of the built clock tree by measurement
#
# A branch is the subtree below a clock gate's CLK pin, a register stage's
# input or an SRAM's own clock buffer's input (its handle). It hangs on a
# trunk net, directly or through up to max_series balance cells. The tree is
# timed at the slow corner with the placement estimate, and the late
# derate, in every pass.
#
# Once the builder's delay buffers were taken out, the branches lay 125 ps
# apart (cts-14). Branches more than late_limit ps above the median are
# moved one level up the trunk, a pass at a time. The target is then fixed
# at the latest branch less the tolerance, at most target_limit ps above the
# median, and every branch gets the series of balance cells that brings it
# closest to the target, less sram_lead for an SRAM and input_lead for a
# branch of input registers.

set balance_tolerance 6.0
set move_passes 3
set tune_passes 24
set late_limit 15.0
set target_limit 20.0
set balance_buffers {
  BUFx3_ASAP7_75t_L 24.7 BUFx2_ASAP7_75t_L 27.1 BUFx4_ASAP7_75t_L 32.9
  HB1xp67_ASAP7_75t_L 34.8 HB2xp67_ASAP7_75t_L 47.4 HB3xp67_ASAP7_75t_L 60.1 HB4xp67_ASAP7_75t_L 73.5
}
set balance_reach 60.0
set wire_delay_per_um 0.12
set max_series 2
set sram_lead 0.0

# A branch whose registers mostly capture input ports leads by input_lead
# ps. Their minimum input budget is 0 ps against the mean arrival, so each
# such register needed a delay cell of about 23 ps at FF (cts-20), while
# their inputs had over 100 ps of setup to spare.
set input_lead 20.0

# Late arrival of the rising edge at a clock pin in ps. With SS and FF
# loaded this is the slow corner's, and with the late derate on every stage
# it ranks the branches as their latency does.
proc clock_pin_latency {pin} {
  set late [get_property $pin arrival_max_rise]
  if {$late eq "" || $late eq "INF" || $late eq "-INF"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $late
}

proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Branch handles are clock gates, register stages and SRAM clock buffers
proc is_handle {inst} {
  set name [$inst getName]
  return [expr {[string match ICG* [[$inst getMaster] getName]] || [string match clkstage_* $name] || [string match clkbuf_sram_* $name]}]
}

# Buffers of the tree, the balance cells among them
proc is_clock_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] || [string match clkbal_* [$inst getName]]}]
}

# Clock sinks below a net, through buffers that are not handles
proc sinks_below {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst] && ![is_handle $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Output net of a handle
proc handle_output {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [[$inst findITerm GCLK] getNet]
  }
  return [[$inst findITerm Y] getNet]
}

# The branches of a clock: a dict from the handle (the ITerm where the
# branch hangs on the tree) to its kind and the full names of its sink pins
proc clock_branches {port} {
  set block [ord::get_db_block]
  set branches {}
  foreach iterm [sinks_below [[$block findBTerm $port] getNet]] {
    set inst [$iterm getInst]
    if {[is_handle $inst]} {
      set kind [expr {[string match clkbuf_sram_* [$inst getName]] ? "sram" : "registers"}]
      set pins {}
      foreach sink [sinks_below [handle_output $inst]] {
        set name [[$sink getMTerm] getName]
        if {$name in {CLK clk wclk rclk}} {
          lappend pins "[[$sink getInst] getName]/$name"
        }
      }
      if {[llength $pins]} {
        dict set branches $iterm [list $kind $pins]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      error "register [$inst getName] hangs on $port outside every branch"
    }
    # Anything else is one of the builder's dummy loads
  }
  return $branches
}

proc latency_sum {pins} {
  set sum 0.0
  foreach name $pins {
    set sum [expr {$sum + [clock_pin_latency [get_pins $name]]}]
  }
  return $sum
}

# The instance that drives a net, or "" for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Balance buffers in series right in front of a handle
proc series_buffers {handle} {
  set count 0
  set net [$handle getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match clkbal_* [$driver getName]] || [llength [$net getITerms]] != 2} {
      return $count
    }
    incr count
    set net [[$driver findITerm A] getNet]
  }
}

# The trunk net that a branch hangs on, above its balance buffers
proc tap_net {handle} {
  set net [$handle getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match clkbal_* [$driver getName]] || [llength [$net getITerms]] != 2} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Hang a handle straight on a net, removing its balance buffers
proc rehang {handle upper} {
  while {[series_buffers $handle] > 0} {
    set net [$handle getNet]
    set buffer [net_driver $net]
    set above [[$buffer findITerm A] getNet]
    $handle disconnect
    $handle connect $above
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  if {[$handle getNet] ne $upper} {
    $handle disconnect
    $handle connect $upper
  }
}

# Remove the trunk buffers that balancing left without a load
proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] != 1} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
  return $removed
}

# Trunk nets of a clock: every net from the root buffer's output down to the
# handles, through buffers that are not handles, with its driver's centre
# in um and the arrival at the driver's output
proc trunk_nets {port} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set port_net [[$block findBTerm $port] getNet]
  set trunk {}
  set queue {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] && ![is_handle $inst]} {
      lappend queue $inst
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue buffer]
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL" || [string match clkbal_* [$buffer getName]]} {
      continue
    }
    set box [$buffer getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend trunk [list $net $x $y [clock_pin_latency [iterm_pin [$buffer findITerm Y]]]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] && ![is_handle $inst]} {
        lappend queue $inst
      }
    }
  }
  return $trunk
}

# Series of balance buffers, by their predicted delay
proc series_choices {} {
  global balance_buffers max_series
  set choices [list [list {} 0.0]]
  dict for {master delay} $balance_buffers {
    lappend choices [list [list $master] $delay]
  }
  if {$max_series >= 2} {
    dict for {first first_delay} $balance_buffers {
      dict for {second second_delay} $balance_buffers {
        if {$first <= $second} {
          lappend choices [list [list $first $second] [expr {$first_delay + $second_delay}]]
        }
      }
    }
  }
  return $choices
}

# Put a series of buffers in front of a handle, at the handle's cell.
# The buffers are made in the database directly: the resizer's insert_buffer
# crashed here while naming the new instance.
set balance_index 0
proc delay_branch {handle masters} {
  global balance_index
  set block [ord::get_db_block]
  set box [[$handle getInst] getBBox]
  foreach name $masters {
    set net [$handle getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $name] clkbal_$balance_index]
    set output [odb::dbNet_create $block clkbal_net_$balance_index]
    incr balance_index
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    $handle disconnect
    $handle connect $output
    [$buffer findITerm Y] connect $output
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
}

# The masters of the balance buffers in front of a handle, nearest first
proc series_masters {handle} {
  set masters {}
  set net [$handle getNet]
  for {set i [series_buffers $handle]} {$i > 0} {incr i -1} {
    set driver [net_driver $net]
    lappend masters [[$driver getMaster] getName]
    set net [[$driver findITerm A] getNet]
  }
  return $masters
}

# Measure every branch: its kind, register count, mean latency, tap net, the
# arrival at the tap and the latency without its balance buffers, from the
# measured delay of those buffers
proc measure_branches {port} {
  estimate_parasitics -placement
  set measured {}
  dict for {handle branch} [clock_branches $port] {
    lassign $branch kind pins
    set mean [expr {[latency_sum $pins] / [llength $pins]}]
    set tap [tap_net $handle]
    set tap_arrival [clock_pin_latency [iterm_pin [[net_driver $tap] findITerm Y]]]
    set series_delay 0.0
    if {[series_buffers $handle] > 0} {
      set first [handle_on_tap $handle]
      set series_delay [expr {[clock_pin_latency [iterm_pin $handle]] - [clock_pin_latency [iterm_pin $first]]}]
    }
    dict set measured $handle [list $kind [llength $pins] $mean $tap $tap_arrival [expr {$mean - $series_delay}]]
  }
  return $measured
}

# The input pin of the first balance buffer in front of a handle
proc handle_on_tap {handle} {
  set pin $handle
  for {set i [series_buffers $handle]} {$i > 0} {incr i -1} {
    set pin [[net_driver [$pin getNet]] findITerm A]
  }
  return $pin
}

# Median of the bare latencies, weighted by registers
proc weighted_median {measured} {
  set entries {}
  set total 0
  dict for {handle entry} $measured {
    lassign $entry kind size mean tap tap_arrival bare
    if {$kind eq "registers"} {
      lappend entries [list $bare $size]
      incr total $size
    }
  }
  if {$total == 0} {
    error "no register below any branch"
  }
  set count 0
  foreach entry [lsort -real -index 0 $entries] {
    incr count [lindex $entry 1]
    if {2 * $count >= $total} {
      return [lindex $entry 0]
    }
  }
}

# Registers that capture a data input port, through buffers only
proc input_registers {} {
  set block [ord::get_db_block]
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {core_clk ring_clk scan_en}} {
      continue
    }
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          lappend queue [[$inst findITerm Y] getNet]
        } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
          dict set names [$inst getName] 1
        }
      }
    }
  }
  return $names
}

proc balance_clock {port} {
  global balance_tolerance balance_buffers balance_reach wire_delay_per_um sram_lead move_passes tune_passes
  global late_limit target_limit input_lead
  set choices [series_choices]
  set inputs [input_registers]
  set leads {}
  dict for {handle branch} [clock_branches $port] {
    lassign $branch kind pins
    set count 0
    foreach pin $pins {
      if {[dict exists $inputs [file dirname $pin]]} {
        incr count
      }
    }
    if {$kind eq "registers" && 2 * $count >= [llength $pins]} {
      dict set leads $handle $input_lead
      puts "clock balance: [[$handle getInst] getName] leads by $input_lead ps, $count of [llength $pins] registers on input ports"
    }
  }

  # Move the late branches up, one level a pass
  # A branch is late when its bare latency lies more than late_limit ps
  # above the registers' median. SRAM branches take the trunk net in reach
  # that comes closest to their goal.
  for {set pass 1} {$pass <= $move_passes} {incr pass} {
    set measured [measure_branches $port]
    set median [weighted_median $measured]
    set trunk [trunk_nets $port]
    set moves 0
    dict for {handle entry} $measured {
      lassign $entry kind size latency tap tap_arrival bare
      if {$kind eq "registers"} {
        if {$bare <= $median + $late_limit} {
          continue
        }
        set driver [net_driver $tap]
        set upper [[$driver findITerm A] getNet]
        set upper_driver [net_driver $upper]
        if {$upper_driver eq "" || ![string match BUF* [[$upper_driver getMaster] getName]]} {
          continue
        }
        rehang $handle $upper
        incr moves
      } elseif {$pass == 1} {
        set goal [expr {$median - $sram_lead}]
        lassign [inst_center_um [$handle getInst]] x y
        set below [expr {$bare - $tap_arrival}]
        set best $tap
        set best_error [expr {abs($bare - $goal)}]
        foreach trunk_entry $trunk {
          lassign $trunk_entry net net_x net_y arrival
          set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
          if {$distance > $balance_reach} {
            continue
          }
          set error [expr {abs($arrival + $wire_delay_per_um * $distance + $below - $goal)}]
          if {$error < $best_error} {
            set best $net
            set best_error $error
          }
        }
        if {$best ne $tap} {
          rehang $handle $best
          incr moves
        }
      }
    }
    puts [format "clock balance %s move pass %d: median %.1f ps, %d branches moved" $port $pass $median $moves]
    if {$moves == 0} {
      break
    }
  }

  # Delay the early branches by up to two balance cells
  # The target is the latest branch less the tolerance, at most target_limit
  # ps above the median, and it is fixed after the first pass.
  set target ""
  for {set pass 1} {$pass <= $tune_passes} {incr pass} {
    set measured [measure_branches $port]
    set median [weighted_median $measured]
    if {$target eq ""} {
      set highest -inf
      dict for {handle entry} $measured {
        if {[lindex $entry 0] eq "registers"} {
          set highest [expr {max($highest, [lindex $entry 5])}]
        }
      }
      set target [expr {min($highest - $balance_tolerance, $median + $target_limit)}]
    }
    set order {}
    dict for {handle entry} $measured {
      set goal [expr {$target - ([lindex $entry 0] eq "sram" ? $sram_lead : 0.0) - ([dict exists $leads $handle] ? [dict get $leads $handle] : 0.0)}]
      lappend order [list $handle [expr {abs([lindex $entry 2] - $goal)}]]
    }
    set worst 0.0
    set changes 0
    set changed_taps {}
    foreach item [lsort -real -decreasing -index 1 $order] {
      set handle [lindex $item 0]
      lassign [dict get $measured $handle] kind size latency tap tap_arrival bare
      set goal [expr {$target - ($kind eq "sram" ? $sram_lead : 0.0) - ([dict exists $leads $handle] ? [dict get $leads $handle] : 0.0)}]
      set offset [expr {$latency - $goal}]
      set worst [expr {max($worst, abs($offset))}]
      if {abs($offset) <= $balance_tolerance} {
        continue
      }

      # Change one branch of a tap net a pass
      # The branches on one net share its delay, and changing all of them
      # at once made them swing together from pass to pass.
      if {[dict exists $changed_taps $tap]} {
        incr changes
        continue
      }
      set current [series_masters $handle]
      set best $current
      set best_error [expr {abs($offset)}]
      foreach choice $choices {
        lassign $choice masters delay
        set error [expr {abs($bare + $delay - $goal)}]
        if {$error < $best_error - 4.0} {
          set best $masters
          set best_error $error
        }
      }
      if {$best ne $current} {
        rehang $handle $tap
        delay_branch $handle $best
        dict set changed_taps $tap 1
        incr changes
      }
    }
    puts [format "clock balance %s tune pass %d: target %.1f ps, median %.1f ps, worst %.1f ps off, %d changed" \
      $port $pass $target $median $worst $changes]
    if {$changes == 0} {
      break
    }
  }
  puts "clock balance $port: [remove_idle_buffers] trunk buffers left without a load removed"
}

proc inst_center_um {inst} {
  set dbu [[ord::get_db_block] getDefUnits]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc inst_distance {first second} {
  lassign [inst_center_um $first] x1 y1
  lassign [inst_center_um $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Split the clock nets whose register pins see a slow edge
# The builder left a few nets with sinks spread over 60 um, whose far
# registers saw 92 ps of slew at SS and 87 ps at TT (cts-2), against 60 ps
# allowed at the typical corner. Each such net's driver is first upsized to
# a BUFx16f. A net still slow after that has its loads cut in two halves
# along their longer spread, and each half gets a buffer of its own at its
# centre, driven from the net. Such a split put half of a branch's
# registers one stage later than the rest (cts-15), so it comes last.
set slew_limit 50.0
set slew_buffer BUFx8_ASAP7_75t_L
proc repair_clock_slew {} {
  global slew_limit slew_buffer balance_index
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set master [[ord::get_db] findMaster $slew_buffer]
  estimate_parasitics -placement
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      if {[get_property [get_pins "[$inst getName]/CLK"] slew_max_rise] > $slew_limit} {
        lappend slow $net
        break
      }
    }
  }
  # Upsize the slow nets' drivers first
  set upsized 0
  set strongest [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  foreach net $slow {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && [$driver getMaster] ne $strongest} {
      $driver swapMaster $strongest
      incr upsized
    }
  }
  estimate_parasitics -placement
  set still {}
  foreach net $slow {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]] \
        && [get_property [get_pins "[$inst getName]/CLK"] slew_max_rise] > $slew_limit} {
        lappend still $net
        break
      }
    }
  }
  puts "clock slew: $upsized drivers upsized, [llength $still] nets still slow"
  set slow $still

  foreach net $slow {
    set name [$net getName]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength $loads] < 2} {
      puts "clock slew: $name has one load, left as it is"
      continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
      set x 0
      set y 0
      foreach load $group {
        incr x [lindex $load 1]
        incr y [lindex $load 2]
      }
      set buffer [odb::dbInst_create $block $master clkbal_$balance_index]
      set output [odb::dbNet_create $block clkbal_net_$balance_index]
      incr balance_index
      $output setSigType CLOCK
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
    }
    puts "clock slew: split $name ([llength $loads] loads)"
  }
  estimate_parasitics -placement
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  puts [format "clock slew: %d nets split, worst register clock pin slew %.1f ps" [llength $slow] $worst]
}
