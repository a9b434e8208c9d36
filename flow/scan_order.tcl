# Scan chain order by clock leaf
# Sourced by the clock tree step once the tree is built. Each chain keeps its
# flops, but they are linked leaf net by leaf net, so that nearly every scan
# link joins two flops on one leaf and its hold check sees neither skew nor
# derate below a common clock net. Stitched by location alone, the chains
# crossed from one clock gate's subtree to another at most links, and 4,082
# of the 4,414 scan links that missed hold at FF before repair were such
# crossings (cts-7).
#
# The groups follow the chain's old path, ordered by the mean position of
# their flops in it, so both chain ends stay at the south edge.

proc read_chain_report {file} {
  set chains {}
  set stream [open $file r]
  gets $stream header
  if {![regexp {^chain +position +inverted +flop} $header]} {
    error "$file: unexpected header '$header'"
  }
  while {[gets $stream line] >= 0} {
    if {[string trim $line] eq ""} {
      break
    }
    if {![regexp {^(\d+) +(\d+) +([01]) +(\S+)$} $line -> chain position inverted flop]} {
      error "$file: unparsed line '$line'"
    }
    dict lappend chains $chain $flop
  }
  close $stream
  if {[dict size $chains] == 0} {
    error "$file lists no chain"
  }
  return $chains
}

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  return [$net getName]
}

# The branch point above a clock leaf net: a clock gate, a register stage
# or the root
proc leaf_branch {leaf} {
  global block
  set net [$block findNet $leaf]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return root
    }
    set name [$driver getName]
    if {[string match ICG* [[$driver getMaster] getName]] || [string match clkstage_* $name]} {
      return $name
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} {
      return root
    }
    set net $input
  }
}

# Group a chain's flops by leaf net, and the leaf nets by branch
# Leaf groups below one branch point follow each other, so that a link
# between two leaves still shares the clock path down to that branch. The
# branches are ordered by the mean position of their flops in the old chain,
# and the leaves of a branch likewise.
proc leaf_order {names} {
  global block
  set groups {}
  set index 0
  foreach name $names {
    dict lappend groups [clock_leaf [$block findInst $name]] [list $index $name]
    incr index
  }
  set branch_sum {}
  set branch_count {}
  dict for {leaf members} $groups {
    set branch [leaf_branch $leaf]
    foreach member $members {
      dict incr branch_sum $branch [lindex $member 0]
      dict incr branch_count $branch
    }
  }
  set keyed {}
  dict for {leaf members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    set branch [leaf_branch $leaf]
    set branch_mean [expr {double([dict get $branch_sum $branch]) / [dict get $branch_count $branch]}]
    lappend keyed [list [expr {$branch_mean * 1e6 + double($sum) / [llength $members]}] $members]
  }
  # Walk each group from the flop nearest the last one linked
  set order {}
  set here ""
  foreach group [lsort -real -index 0 $keyed] {
    set left {}
    foreach member [lindex $group 1] {
      lappend left [list [lindex $member 1] {*}[flop_center [$block findInst [lindex $member 1]]]]
    }
    if {$here eq ""} {
      set here [lrange [lindex $left 0] 1 2]
    }
    while {[llength $left]} {
      set best 0
      set best_distance inf
      set index 0
      foreach flop $left {
        set distance [expr {abs([lindex $flop 1] - [lindex $here 0]) + abs([lindex $flop 2] - [lindex $here 1])}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set flop [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order [lindex $flop 0]
      set here [lrange $flop 1 2]
    }
  }

  # Keep a synchronizer first stage off the chain end
  set end [expr {[llength $order] - 1}]
  set position $end
  while {$position > 0 && [string match *_sync/stage1* [lindex $order $position]]} {
    incr position -1
  }
  if {$position != $end} {
    set last [lindex $order end]
    set order [lreplace $order end end [lindex $order $position]]
    set order [lreplace $order $position $position $last]
  }
  return $order
}

proc flop_center {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc flop_output {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Remove buffers that were left driving nothing, and empty nets
proc drop_unloaded {nets} {
  global block
  set removed 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]] || [$net isSpecial]} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    if {$driver ne "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]] && ![$driver isDoNotTouch]} {
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      if {$input ne "NULL"} {
        lappend nets $input
      }
    } elseif {$driver eq ""} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# Link kinds: one leaf net, or apart
proc link_kind {from to} {
  return [expr {[clock_leaf $from] eq [clock_leaf $to] ? "leaf" : "apart"}]
}

proc order_scan_chains {chain_file} {
  global block
  set chains [read_chain_report $chain_file]
  set released {}
  set removed 0
  array set links {leaf 0 apart 0 leaf_before 0 apart_before 0}
  set report [open $chain_file w]
  puts $report [format "%-5s %-8s %-9s %s" chain position inverted flop]
  set summary {}
  dict for {chain names} $chains {
    set old [lmap name $names {$block findInst $name}]
    for {set index 1} {$index < [llength $old]} {incr index} {
      incr links([link_kind [lindex $old [expr {$index - 1}]] [lindex $old $index]]_before)
    }

    # Find the chain's scan_in and scan_out nets
    set source [[[lindex $old 0] findITerm SI] getNet]
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set out_buffer ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set out_buffer [$iterm getInst]
      }
    }
    if {$out_buffer eq ""} {
      error "scan_out\[$chain\] has no port buffer"
    }

    # Take the old links apart
    foreach inst $old {
      set si [$inst findITerm SI]
      lappend released [$si getNet]
      $si disconnect
    }
    set held [$out_buffer isDoNotTouch]
    $out_buffer setDoNotTouch false
    set out_input [$out_buffer findITerm A]
    lappend released [$out_input getNet]
    $out_input disconnect

    # Link the flops leaf by leaf
    set order [lmap name [leaf_order $names] {$block findInst $name}]
    set position 0
    set length 0.0
    set previous ""
    foreach inst $order {
      [$inst findITerm SI] connect $source
      if {$previous ne ""} {
        lassign [flop_center $previous] x0 y0
        lassign [flop_center $inst] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
        incr links([link_kind $previous $inst])
      }
      puts $report [format "%-5d %-8d %-9d %s" $chain $position [expr {$position % 2}] [$inst getName]]
      set source [flop_output $inst]
      set previous $inst
      incr position
    }
    $out_input connect $source
    $out_buffer setDoNotTouch $held
    set inverted [expr {[llength $order] % 2 ? "inverted" : "not inverted"}]
    lappend summary [format "chain %2d: %4d flops, %6.0f um between flops, scan_out %s" $chain [llength $order] $length $inverted]
    puts [lindex $summary end]
  }
  set removed [drop_unloaded [lsort -unique $released]]
  puts $report ""
  puts $report [join $summary "\n"]
  close $report
  puts "scan order: links on one leaf net $links(leaf_before) -> $links(leaf), across leaf nets $links(apart_before) -> $links(apart), $removed unloaded buffers removed"
}
