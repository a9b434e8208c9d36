# Functional ECO on the routed block
source [file dirname [info script]]/../flow/setup.tcl

set start $::env(START_DIR)
read_db $start/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Note every start cell and each net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins port:[$bterm getName]
  }
  return [lsort $pins]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Read the cone patch
set cells {}
set outputs {}
set inputs {}
set moves {}
set patch [open $::env(PATCH)]
foreach line [split [read $patch] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    cell {lappend cells [lrange $fields 1 3]}
    output {lappend outputs [lrange $fields 1 3]}
    input {lappend inputs [lrange $fields 1 3]}
    move {lappend moves [lrange $fields 1 5]}
    default {error "eco: cannot parse patch line: $line"}
  }
}
close $patch
puts "eco: patch of [llength $cells] cells, [llength $moves] moved pins"

global_route -start_incremental

# Find the net that a driver of the synthesized netlist stands for
# The first of the candidates that is in the block wins. An input port stands
# for the output of its port buffer.
proc driver_net {candidates} {
  global block
  foreach candidate $candidates {
    if {[string match port:* $candidate]} {
      set bterm [$block findBTerm [string range $candidate 5 end]]
      if {$bterm eq "NULL"} {
        error "eco: no port for $candidate"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    set slash [string last / $candidate]
    set inst [$block findInst [string range $candidate 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      set net [[$inst findITerm [string range $candidate [expr {$slash + 1}] end]] getNet]
      if {$net eq "NULL"} {
        error "eco: $candidate drives no net in the block"
      }
      return $net
    }
  }
  error "eco: none of $candidates is in the block"
}

proc driver_iterm {candidates} {
  global block
  foreach candidate $candidates {
    set slash [string last / $candidate]
    set inst [$block findInst [string range $candidate 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      return [$inst findITerm [string range $candidate [expr {$slash + 1}] end]]
    }
  }
  error "eco: none of $candidates is in the block"
}

# Find or create the module instance that holds a new cell
# The block keeps the synthesized hierarchy as modules, and timing finds a
# cell by its path through them, so a new cell joins the module of its
# instance path. A new module instance is created in its parent's module.
proc cell_module {cell_name module_name} {
  global block
  set slash [string last / $cell_name]
  if {$slash < 0} {
    return [$block getTopModule]
  }
  set path [string range $cell_name 0 [expr {$slash - 1}]]
  foreach modinst [$block getModInsts] {
    if {[$modinst getHierarchicalName] eq $path} {
      if {[[$modinst getMaster] getName] ne $module_name} {
        error "eco: $path is a [[$modinst getMaster] getName], not a $module_name"
      }
      return [$modinst getMaster]
    }
  }
  set parent_slash [string last / $path]
  if {$parent_slash < 0} {
    set parent [$block getTopModule]
  } else {
    set parent_path [string range $path 0 [expr {$parent_slash - 1}]]
    set parent ""
    foreach modinst [$block getModInsts] {
      if {[$modinst getHierarchicalName] eq $parent_path} {
        set parent [$modinst getMaster]
      }
    }
    if {$parent eq ""} {
      error "eco: no module instance $parent_path for $cell_name"
    }
  }
  set module [odb::dbModule_create $block $module_name]
  odb::dbModInst_create $parent $module [string range $path [expr {$parent_slash + 1}] end]
  puts "eco: module instance $path ($module_name) created in [$parent getName]"
  return $module
}

# Create the new cells
# A flop becomes the scan flop of the same drive, as in the scan stage.
set new_cells {}
set new_flops {}
foreach cell $cells {
  lassign $cell name master_name module_name
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} {
    set master_name SDFHx${drive}_ASAP7_75t_$vt
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: $name is already in the block"
  }
  set inst [odb::dbInst_create $block $master $name]
  [cell_module $name $module_name] addInst $inst
  dict set new_cells $name $inst
  if {[string match SDFH* $master_name]} {
    lappend new_flops $inst
  }
}

# Drive the moved pins from the new cells
# Where every load of a start net moves to one new driver, the net keeps its
# wires and loads and only changes driver, and the old driver gets a net of
# its own. Otherwise each moved pin joins the new driver's net.
set redriven {}
set single_moves {}
set groups {}
foreach move $moves {
  lassign $move cell pin old_driver old_net_name new_driver
  dict lappend groups [list $old_driver $old_net_name $new_driver] "$cell/$pin"
}
dict for {key pins} $groups {
  lassign $key old_driver old_net_name new_driver
  set net [driver_net $old_driver]
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]
  if {[lsort $loads] eq [lsort $pins]} {
    set old_iterm [driver_iterm $old_driver]
    $old_iterm disconnect
    set old_net [odb::dbNet_create $block $old_net_name]
    if {$old_net eq "NULL"} {
      error "eco: cannot create net $old_net_name"
    }
    $old_iterm connect $old_net
    dict set redriven $new_driver $net
    puts "eco: [$net getName] now driven by $new_driver, [[$old_iterm getInst] getName] drives $old_net_name"
  } else {
    foreach pin $pins {
      lappend single_moves [list $pin $new_driver]
    }
  }
}

# Connect the outputs of the new cells
foreach output $outputs {
  lassign $output cell pin net_name
  set iterm [[dict get $new_cells $cell] findITerm $pin]
  if {[dict exists $redriven $cell/$pin]} {
    $iterm connect [dict get $redriven $cell/$pin]
    continue
  }
  if {[$block findNet $net_name] ne "NULL"} {
    error "eco: net $net_name is already in the block"
  }
  $iterm connect [odb::dbNet_create $block $net_name]
}

foreach move $single_moves {
  lassign $move pin new_driver
  set slash [string last / $pin]
  set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
  $iterm disconnect
  $iterm connect [driver_net [list $new_driver]]
  puts "eco: $pin moved to $new_driver"
}

# Connect the inputs of the new cells
# Clock pins are left for the clock tree below.
set clock_pins {}
foreach input $inputs {
  lassign $input cell pin candidates
  set iterm [[dict get $new_cells $cell] findITerm $pin]
  if {$candidates eq "port:core_clk"} {
    lappend clock_pins $iterm
    continue
  }
  $iterm connect [driver_net $candidates]
}

# Find the leaf nets of the core clock tree
# The tree is walked from core_clk through buffers and clock gates. A leaf
# net drives register clock pins. The leaves ahead of any clock gate serve
# an ungated flop, and every leaf has flops of the core clock's chains.
proc clock_leaves {gated} {
  global block
  set leaves {}
  set queue [list [[$block findBTerm core_clk] getNet]]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set flops 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] in {ENA SE}} {
        continue
      }
      if {[string match SDFH* $master]} {
        incr flops
      } elseif {[regexp {^(BUF|HB)} $master] || ($gated && [string match ICG* $master])} {
        set out [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
    set driver [$net getFirstOutput]
    if {$flops > 0 && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc flop_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [$iterm getInst]
    }
  }
  return $sinks
}

# Put the stages of a synchronizer side by side
# A new flop fed by another new flop, through inverters and buffers alone,
# is aimed at that flop, so that both stages share one clock leaf and the
# link between them has no skew.
proc feeds {from to} {
  # True when a QN of from reaches D of to through inverters and buffers
  set net [[$from findITerm QN] getNet]
  set seen 0
  while {$net ne "NULL" && $seen < 4} {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $to && [[$iterm getMTerm] getName] eq "D"} {
        return 1
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isOutputSignal] && [regexp {^(INV|BUF)} $master]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
    incr seen
  }
  return 0
}
set ordered [lsort -command {apply {{a b} {expr {[feeds $a $b] ? -1 : [feeds $b $a] ? 1 : 0}}}} $new_flops]
set follows {}
foreach flop $ordered {
  foreach source $ordered {
    if {$source ne $flop && [feeds $source $flop]} {
      dict set follows [$flop getName] [$source getName]
    }
  }
}

# Place each new cell at the mean of the cells it connects to
# The new cells are moved in turn, five times over, so that a cell joined
# only to other new cells follows them.
proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set target {}
dict for {name inst} $new_cells {
  dict set target $name {}
}
for {set round 0} {$round < 5} {incr round} {
  dict for {name inst} $new_cells {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set others [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? [continue] : $other}}]
      } else {
        set others [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
      }
      foreach other $others {
        set other_name [[$other getInst] getName]
        if {[dict exists $new_cells $other_name]} {
          if {[dict get $target $other_name] ne ""} {
            lappend points [dict get $target $other_name]
          }
        } else {
          lappend points [cell_center [$other getInst]]
        }
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set target $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    if {[dict exists $follows $name] && [dict get $target [dict get $follows $name]] ne ""} {
      dict set target $name [dict get $target [dict get $follows $name]]
    }
  }
}
dict for {name inst} $new_cells {
  if {[dict get $target $name] eq ""} {
    error "eco: $name connects to no placed cell"
  }
  lassign [dict get $target $name] x y
  $inst setLocation $x $y
  puts [format "eco: %s aimed at (%.2f, %.2f) um" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Hang each new flop on the nearest leaf
# A later stage of a synchronizer hangs on its first stage's leaf.
set leaves [clock_leaves 0]
puts "eco: [llength $leaves] clock leaf nets ahead of the clock gates"
set flop_leaf {}
foreach flop $ordered {
  set iterm [$flop findITerm CLK]
  if {$iterm ni $clock_pins} {
    error "eco: [$flop getName] has no clock pin from core_clk in the patch"
  }
  set best ""
  foreach source $ordered {
    if {$source ne $flop && [dict exists $flop_leaf [$source getName]] && [feeds $source $flop]} {
      set best [dict get $flop_leaf [$source getName]]
      set best_distance 0
    }
  }
  if {$best eq ""} {
    lassign [dict get $target [$flop getName]] x y
    set best_distance inf
    foreach net $leaves {
      foreach sink [flop_sinks $net] {
        lassign [cell_center $sink] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  $iterm connect $best
  dict set flop_leaf [$flop getName] $best
  puts [format "eco: %s clocked from %s, a sink %.1f um away" [$flop getName] [$best getName] [expr {$best_distance / $dbu}]]
}
if {[llength $ordered] != [llength $clock_pins]} {
  error "eco: [llength $clock_pins] clock pins in the patch for [llength $ordered] flops"
}

# Link the new flops into the nearest chain
# They go in data order, a first stage ahead of the stage it feeds, between a
# flop of the core clock and the flop that follows it.
set chain_file $start/reports/scan_chains.txt
set report [open $chain_file]
set lines [split [string trimright [read $report]] "\n"]
close $report
set header [lindex $lines 0]
set rows {}
set summary {}
foreach line [lrange $lines 1 end] {
  if {[regexp {^(\d+)\s+(\d+)\s+(\d+)\s+(\S+)$} $line -> chain position inverted flop]} {
    lappend rows [list $chain $position $inverted $flop]
  } elseif {[string match "chain *" $line]} {
    lappend summary $line
  } elseif {$line ne ""} {
    error "eco: cannot parse $chain_file line: $line"
  }
}
set core_flops {}
foreach net [clock_leaves 1] {
  foreach sink [flop_sinks $net] {
    dict set core_flops [$sink getName] 1
  }
}
# Both neighbours below the new flops' branch point are taken first, so that
# every link of the chain stays within one branch point, as the stitch stage
# links them, and no link crosses the skew between branches. The branch point
# of a leaf is the first net above it that the tree builder did not add.
proc branch_of {net} {
  while {[string match clknet_* [$net getName]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [$net getName]
}
lassign [dict get $target [[lindex $ordered 0] getName]] x y
set branch [branch_of [dict get $flop_leaf [[lindex $ordered 0] getName]]]
puts "eco: the new flops' branch point is $branch"
set best ""
set best_cost inf
for {set index 0} {$index < [llength $rows] - 1} {incr index} {
  lassign [lindex $rows $index] chain position inverted flop
  lassign [lindex $rows [expr {$index + 1}]] next_chain next_position next_inverted next_flop
  if {$next_chain != $chain || ![dict exists $core_flops $flop]} {
    continue
  }
  set inst [$block findInst $flop]
  set same_leaf [expr {[branch_of [[$inst findITerm CLK] getNet]] eq $branch
    && [branch_of [[[$block findInst $next_flop] findITerm CLK] getNet]] eq $branch}]
  lassign [cell_center $inst] fx fy
  set distance [expr {abs($fx - $x) + abs($fy - $y)}]
  set cost [expr {$distance + ($same_leaf ? 0 : 1e9)}]
  if {$cost < $best_cost} {
    set best $index
    set best_cost $cost
    set best_distance $distance
  }
}
lassign [lindex $rows $best] chain position inverted flop
set after_flop $flop
set previous [$block findInst $flop]
set next [$block findInst [lindex [lindex $rows [expr {$best + 1}]] 3]]
set link [[$next findITerm SI] getNet]
[$next findITerm SI] disconnect
set source $link
set scan_enable [[$previous findITerm SE] getNet]
set inserted {}
foreach inst $ordered {
  [$inst findITerm SI] connect $source
  [$inst findITerm SE] connect $scan_enable
  set source [[$inst findITerm QN] getNet]
  lappend inserted $inst
}
[$next findITerm SI] connect $source
puts [format "eco: %s linked into chain %d after %s, %.1f um away" \
  [join [lmap inst $inserted {$inst getName}] ", "] $chain $after_flop [expr {$best_distance / $dbu}]]

connect_supplies
write_block $build/1_insert.odb

# Place each new cell on a run of fill cells of exactly its width
# A run is a row of abutting fill cells. Each new cell takes the run nearest
# to its aim whose cells add up to its own width, in the run's orientation,
# so that no other cell moves and no gap is left. Runs of fill of the cell's
# own Vt flavour are taken first.
set fill_rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match FILLER* [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend fill_rows $y [list $x [$master getWidth] [$inst getName]]
}
dict for {y fills} $fill_rows {
  dict set fill_rows $y [lsort -integer -index 0 $fills]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set replaced_fill {}
foreach cell $cells {
  set name [lindex $cell 0]
  set inst [dict get $new_cells $name]
  set width [[$inst getMaster] getWidth]
  regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour
  lassign [dict get $target $name] tx ty
  set best ""
  set best_cost inf
  dict for {y fills} $fill_rows {
    set row_distance [expr {abs($y + $row_height / 2 - $ty)}]
    if {$row_distance > 20 * $row_height} {
      continue
    }
    set count [llength $fills]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $fills $first] x0
      set distance [expr {abs($x0 + $width / 2 - $tx) + $row_distance}]
      if {$distance >= $best_cost} {
        continue
      }
      set end $x0
      set last $first
      set same_flavour 1
      while {$last < $count && $end - $x0 < $width} {
        lassign [lindex $fills $last] fx fw fname
        if {$fx != $end} {
          break
        }
        if {![string match *_$flavour [[[$block findInst $fname] getMaster] getName]]} {
          set same_flavour 0
        }
        set end [expr {$fx + $fw}]
        incr last
      }
      if {$end - $x0 != $width} {
        continue
      }
      set cost [expr {$distance + ($same_flavour ? 0 : 10 * $row_height)}]
      if {$cost < $best_cost} {
        set best [list $y $first $last]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "eco: no run of fill cells fits $name"
  }
  lassign $best y first last
  set fills [dict get $fill_rows $y]
  set first_fill [$block findInst [lindex [lindex $fills $first] 2]]
  set orient [$first_fill getOrient]
  lassign [$first_fill getLocation] x
  foreach fill [lrange $fills $first [expr {$last - 1}]] {
    set fill_name [lindex $fill 2]
    lappend replaced_fill $fill_name
    odb::dbInst_destroy [$block findInst $fill_name]
  }
  dict set fill_rows $y [lreplace $fills $first [expr {$last - 1}]]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "eco: %s placed at (%.2f, %.2f) um %s on %d fill cells, %.1f um from its aim" $name \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient [expr {$last - $first}] \
    [expr {(abs($x + $width / 2 - $tx) + abs($y + $row_height / 2 - $ty)) / double($dbu)}]]
}
puts "eco: fill replaced by new cells: [join $replaced_fill { }]"
check_placement -verbose

# Stop on any start cell that moved or is gone
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne [dict get $cells_before $name]} {
      error "eco: start cell $name changed from [dict get $cells_before $name] to $now"
    }
  }
}
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL" && $name ni $replaced_fill} {
    error "eco: start cell $name is gone"
  }
}

# Write the chain report with the new flops
set out [open $reports/scan_chains.txt w]
puts $out $header
set shift 0
set lengths {}
set counts {}
set last {}
foreach row $rows {
  lassign $row row_chain row_position row_inverted row_flop
  set members [list [list [expr {$row_position + ($row_chain == $chain ? $shift : 0)}] $row_inverted [$block findInst $row_flop]]]
  if {$row_chain == $chain && $row_flop eq $after_flop} {
    foreach new_flop $inserted {
      incr shift
      set new_position [expr {$row_position + $shift}]
      lappend members [list $new_position [expr {$new_position % 2}] $new_flop]
    }
  }
  foreach member $members {
    lassign $member member_position member_inverted inst
    puts $out [format "%-5d %-8d %-9d %s" $row_chain $member_position $member_inverted [$inst getName]]
    dict incr counts $row_chain
    if {![dict exists $lengths $row_chain]} {
      dict set lengths $row_chain 0.0
    }
    if {[dict exists $last $row_chain]} {
      lassign [cell_center [dict get $last $row_chain]] x0 y0
      lassign [cell_center $inst] x1 y1
      dict set lengths $row_chain [expr {[dict get $lengths $row_chain] + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    }
    dict set last $row_chain $inst
  }
}
puts $out ""
foreach line $summary {
  regexp {^chain +(\d+):.*scan_out (.*)$} $line -> row_chain inverted
  puts $out [format "chain %2d: %4d flops, %6.0f um between flops, scan_out %s" $row_chain \
    [dict get $counts $row_chain] [dict get $lengths $row_chain] $inverted]
}
close $out
if {$shift % 2 != 0} {
  error "eco: an odd number of new flops would invert the rest of chain $chain"
}

connect_supplies
write_block $build/2_place.odb

# Take the wires off every net whose pins changed
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set nets $name $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set report [open $reports/eco_nets.txt w]
puts $report [join [lsort [dict keys $nets]] "\n"]
close $report
puts "eco: [dict size $nets] nets to route: [join [lsort [dict keys $nets]] { }]"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Route the changed nets and stop on any marker
# Route again where a pin lost its access point
# The router can stop with DRT-1231 on a pin of a net far from the change,
# as in the timing ECO stage. That net's wire is taken off and routing is
# started again, up to three times.
file delete -force $reports/eco_drc.rpt
set route_tries 0
while {1} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $reports/eco_drc.rpt \
      -droute_end_iter 64 \
      -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  incr route_tries
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin_name] || $route_tries > 3} {
    error $message
  }
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: DRT-1231 on $pin_name, whose cell is not in the block"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "eco: DRT-1231 on $pin_name, whose net has no wire to take off"
  }
  puts "eco: DRT-1231 on $pin_name, wire of [$net getName] taken off, routing again"
  odb::dbWire_destroy [$net getWire]
}
if {![file exists $reports/eco_drc.rpt]} {
  error "eco: detailed routing wrote no marker report ($reports/eco_drc.rpt)"
}
set report [open $reports/eco_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "eco: $markers routing markers"
if {$markers > 0} {
  error "eco: detailed routing left $markers markers ($reports/eco_drc.rpt)"
}
# Give back the wires that routing only wrote again
# The router writes back the wire of every net with a non-default rule and
# drops the taper of the segments beside its pins, although it moves none of
# them (359 such nets in round 3). Each net whose paths, points, vias and pins
# equal the start block's, rules aside, gets the start block's wire back, so
# that only the nets that the router moved differ from the start.
proc wire_text {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set text {}
  while {1} {
    set opcode [$decoder next]
    switch $opcode \
      $::odb::dbWireDecoder_PATH {lappend text "path [[$decoder getLayer] getName] [$decoder getWireType]"} \
      $::odb::dbWireDecoder_JUNCTION {lappend text "junction [[$decoder getLayer] getName] [$decoder getJunctionValue]"} \
      $::odb::dbWireDecoder_SHORT {lappend text "short [[$decoder getLayer] getName] [$decoder getJunctionValue]"} \
      $::odb::dbWireDecoder_VWIRE {lappend text "virtual [[$decoder getLayer] getName] [$decoder getJunctionValue]"} \
      $::odb::dbWireDecoder_POINT {lappend text "point [$decoder getPoint]"} \
      $::odb::dbWireDecoder_POINT_EXT {lappend text "point [$decoder getPoint_ext]"} \
      $::odb::dbWireDecoder_VIA {lappend text "via [[$decoder getVia] getName]"} \
      $::odb::dbWireDecoder_TECH_VIA {lappend text "via [[$decoder getTechVia] getName]"} \
      $::odb::dbWireDecoder_RECT {lappend text "rect"} \
      $::odb::dbWireDecoder_ITERM {lappend text "pin [[[$decoder getITerm] getInst] getName]"} \
      $::odb::dbWireDecoder_BTERM {lappend text "port [[$decoder getBTerm] getName]"} \
      $::odb::dbWireDecoder_RULE {lappend text "rule"} \
      $::odb::dbWireDecoder_END_DECODE {break} \
      default {error "eco: unknown wire opcode $opcode"}
  }
  return $text
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start/6_final.odb
set start_block [[$start_db getChip] getBlock]
set restored 0
set reshaped {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  set start_net [$start_block findNet [$net getName]]
  if {$start_net eq "NULL" || [$start_net getWire] eq "NULL"} {
    continue
  }
  set now [wire_text [$net getWire]]
  set before [wire_text [$start_net getWire]]
  if {$now eq $before} {
    continue
  }
  if {[lsearch -all -inline -not -exact $now rule] ne [lsearch -all -inline -not -exact $before rule]} {
    lappend reshaped [$net getName]
    continue
  }
  odb::dbWire_destroy [$net getWire]
  [odb::dbWire_create $net] append [$start_net getWire]
  incr restored
}
puts "eco: $restored wires given back as they were, [llength $reshaped] nets with a rule moved: [join $reshaped { }]"

connect_supplies
write_block $build/3_route.odb

# Save the final block
write_block $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
