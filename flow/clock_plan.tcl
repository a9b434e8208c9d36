# Clock tree plan

# Return the centre of an instance in database units
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place an instance with its centre at a point
proc place_centered {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Move each clock gate to the centroid of its registers, and size it
# The placer puts a gate next to its enable logic, up to 50 um from the
# registers that it clocks, and the gated net then carries that wire before
# its own tree starts. An ICGx1 took 53 ps at SS to drive its subtree's
# first buffer, and an ICGx3 cut the registers' mean latency by 26 ps.
proc place_gates_at_centroids {port master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set dbu [$block getDefUnits]
  set moved 0
  set distance 0.0
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$sink isOutputSignal]} {
        continue
      }
      lassign [inst_center [$sink getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count == 0} {
      continue
    }
    lassign [inst_center $gate] old_x old_y
    $gate swapMaster $master
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    place_centered $gate $x $y
    set distance [expr {$distance + (abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
    incr moved
  }
  puts [format "clock plan: %d clock gates moved to their registers' centroid, %.1f um on average" \
    $moved [expr {$moved ? $distance / $moved : 0}]]
}

# Put the ungated registers behind stages of their own
# Registers on the port's net are split into groups by location (k-means),
# and each group gets a buffer at its centroid, so that the tree builder sees
# them as it sees a clock gate: one sink with a subtree below it.
proc add_register_stages {port groups master_name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lappend registers [list $iterm {*}[inst_center $inst]]
  }
  if {[llength $registers] < $groups} {
    error "$port: [llength $registers] ungated registers for $groups stages"
  }

  # Seed the centres along the registers sorted by x, then iterate
  set sorted [lsort -integer -index 1 $registers]
  set centres {}
  for {set g 0} {$g < $groups} {incr g} {
    set seed [lindex $sorted [expr {int(($g + 0.5) * [llength $sorted] / $groups)}]]
    lappend centres [lrange $seed 1 2]
  }
  for {set pass 0} {$pass < 30} {incr pass} {
    set members [lrepeat $groups {}]
    foreach register $registers {
      lassign $register iterm x y
      set best 0
      set best_distance inf
      for {set g 0} {$g < $groups} {incr g} {
        lassign [lindex $centres $g] cx cy
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$d < $best_distance} {
          set best $g
          set best_distance $d
        }
      }
      lset members $best [concat [lindex $members $best] [list $register]]
    }
    set next {}
    for {set g 0} {$g < $groups} {incr g} {
      set group [lindex $members $g]
      if {![llength $group]} {
        lappend next [lindex $centres $g]
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach register $group {
        incr sum_x [lindex $register 1]
        incr sum_y [lindex $register 2]
      }
      lappend next [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
    if {$next eq $centres} {
      break
    }
    set centres $next
  }

  set master [[ord::get_db] findMaster $master_name]
  set dbu [$block getDefUnits]
  for {set g 0} {$g < $groups} {incr g} {
    set group [lindex $members $g]
    if {![llength $group]} {
      continue
    }
    set stage [odb::dbInst_create $block $master clkstage_$g]
    set output [odb::dbNet_create $block clkstage_net_$g]
    $output setSigType CLOCK
    foreach register $group {
      set iterm [lindex $register 0]
      $iterm disconnect
      $iterm connect $output
    }
    [$stage findITerm A] connect $net
    [$stage findITerm Y] connect $output
    lassign [lindex $centres $g] x y
    place_centered $stage $x $y
    puts [format "clock plan: clkstage_%d at (%.1f, %.1f) um, %d registers" $g \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $group]]
  }
}

# Drive the port's loads from a root buffer beside its pin
# The clock port's driver is a BUFx2, and with the tree's root buffer near
# the die's centre it charged 65 um of wire (66 ps at SS in release 1.0).
proc add_root_buffer {port master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set die [$block getDieArea]
  set inset [expr {2 * $dbu}]
  set x [expr {min(max($x, [$die xMin] + $inset), [$die xMax] - $inset)}]
  set y [expr {min(max($y, [$die yMin] + $inset), [$die yMax] - $inset)}]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clkroot_$port]
  set output [odb::dbNet_create $block ${port}_root]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $output
  }
  [$root findITerm A] connect $net
  [$root findITerm Y] connect $output
  place_centered $root $x $y
  puts [format "clock plan: clkroot_%s at (%.1f, %.1f) um" $port [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Remove the tree builder's delay buffers
# Its latency balancing still inserts them with a derate of 0, up to three
# in series on one path, from its own estimate of each subtree. The
# balancing step that follows measures the branches instead.
proc remove_delay_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input
        }
      }
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
  puts "clock plan: removed $removed delay buffers of the tree builder"
}

# Drive the builder's first level from the root buffer at the pin
# The builder puts a root buffer of its own behind the one at the pin, 40 um
# into the die, which adds a stage to every register.
proc remove_builder_root {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    puts "clock plan: $net_name has [llength $loads] loads, builder's root kept"
    return
  }
  set root [[lindex $loads 0] getInst]
  if {![string match BUF* [[$root getMaster] getName]]} {
    return
  }
  set output [[$root findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $root} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  set name [$root getName]
  odb::dbInst_destroy $root
  odb::dbNet_destroy $output
  puts "clock plan: builder's root buffer $name removed"
}
