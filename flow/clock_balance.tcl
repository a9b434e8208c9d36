# Balance the branches of the built clock tree by measurement
#
# The tree builder balances each clock gate's subtree against the ungated
# registers from its own delay estimate. On this block that estimate put the
# gated branches' registers 320 to 460 ps after the clock port at SS, against
# a mean of 365 ps, and the SRAM clock pins 90 ps late. This step times the
# built tree with the placement estimate at the slow corner and moves
# each branch towards the mean of the ungated registers of the same clock:
#
# - a branch is the subtree below a clock gate's CLK pin, or below an SRAM's
#   own clock buffer;
# - an early branch gets buffers in front of that pin, one for each
#   balance_step ps that it is early;
# - a late branch has that pin moved one level up the tree, past the buffer
#   that drives it, and a buffer left with no load is removed.
#
# Each pass re-times the tree, and the loop stops when every branch is within
# balance_tolerance ps of the target or after balance_passes passes.

set balance_step 20.0
set balance_tolerance 12.0
set balance_passes 8
set balance_buffer BUFx4_ASAP7_75t_L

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

# Clock sinks below a net, through buffers only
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
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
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

# The branches of a clock: a dict from the handle (the ITerm where the
# branch hangs on the tree) to the list of its sink pins' full names.
# Registers that reach the port through buffers only form the reference.
proc clock_branches {port} {
  set block [ord::get_db_block]
  set branches {}
  set reference {}
  foreach iterm [sinks_below [[$block findBTerm $port] getNet]] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set pins {}
      foreach sink [sinks_below [[$inst findITerm GCLK] getNet]] {
        if {[[$sink getMTerm] getName] eq "CLK"} {
          lappend pins "[[$sink getInst] getName]/CLK"
        }
      }
      if {![llength $pins]} {
        continue
      }
      dict set branches $iterm $pins
    } elseif {[[$inst getMaster] isBlock]} {
      # An SRAM pin: its branch hangs at its own clock buffer's input
      set net [$iterm getNet]
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![string match clkbuf_sram_* [$driver getName]]} {
        error "SRAM clock pin [$inst getName]/[[$iterm getMTerm] getName] has no own buffer"
      }
      dict lappend branches [$driver findITerm A] "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend reference "[$inst getName]/CLK"
    }
    # Anything else is one of the builder's dummy loads
  }
  return [list $reference $branches]
}

proc mean_latency {pins} {
  set sum 0.0
  foreach name $pins {
    set sum [expr {$sum + [clock_pin_latency [get_pins $name]]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Move a branch one level up: connect its handle to the input net of the
# buffer that drives it. Returns 0 where the driver is no buffer or its input
# is the clock port's own net.
proc move_branch_up {handle port} {
  set block [ord::get_db_block]
  set net [$handle getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    return 0
  }
  set upper [[$driver findITerm A] getNet]
  if {$upper eq "NULL" || [$upper getName] eq $port} {
    return 0
  }
  $handle disconnect
  $handle connect $upper
  # Remove the buffer if it drives nothing now
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  return 1
}

# Put count buffers in front of a branch's handle, at the handle's cell.
# The buffers are made in the database directly: the resizer's insert_buffer
# crashed here while naming the new instance.
set balance_index 0
proc delay_branch {handle count} {
  global balance_buffer balance_index
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $balance_buffer]
  set box [[$handle getInst] getBBox]
  for {set i 0} {$i < $count} {incr i} {
    set net [$handle getNet]
    set buffer [odb::dbInst_create $block $master clkbal_$balance_index]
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

proc balance_clock {port} {
  global balance_step balance_tolerance balance_passes
  set inserted 0
  set moved 0
  for {set pass 1} {$pass <= $balance_passes} {incr pass} {
    estimate_parasitics -placement
    lassign [clock_branches $port] reference branches
    if {![llength $reference]} {
      error "$port: no register hangs on the tree without a clock gate"
    }
    set target [mean_latency $reference]
    set worst 0.0
    set changes 0
    dict for {handle pins} $branches {
      set offset [expr {[mean_latency $pins] - $target}]
      set worst [expr {max($worst, abs($offset))}]
      if {$offset < -$balance_tolerance} {
        set count [expr {max(1, int(round(-$offset / $balance_step)))}]
        delay_branch $handle $count
        incr inserted $count
        incr changes
      } elseif {$offset > $balance_tolerance} {
        if {[move_branch_up $handle $port]} {
          incr moved
          incr changes
        }
      }
    }
    puts [format "clock balance %s pass %d: target %.1f ps, %d branches, worst %.1f ps off, %d changed" \
      $port $pass $target [dict size $branches] $worst $changes]
    if {$changes == 0} {
      break
    }
  }
  puts "clock balance $port: $inserted buffers inserted, $moved branches moved up"
}

# Split the clock nets whose register pins see a slow edge
# The builder left a few nets with sinks spread over 60 um, whose far
# registers saw 92 ps of slew at SS and 87 ps at TT (cts-2), against 60 ps
# allowed at the typical corner. Each such net's loads are cut in two halves
# along their longer spread, and each half gets a buffer of its own at its
# centre, driven from the net. The balancing that follows makes up for the
# added stage.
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
