# Spare cells
# Splits the tie cells of the logic, then adds the spare clusters of the
# specification (section Floorplan, Spare cells) before global placement,
# fixed, so that placement, the clock tree and repair work around them.
# The cluster content, tie states and distance rule come from
# flow/spare_plan.json (written by flow/spare_plan.py); the places are
# computed here from the floorplan by query and written to
# reports/spare_plan.tsv, which the spare check compares with the block.
source [file dirname [info script]]/setup.tcl
package require json

read_db $build/4_pdn.odb
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Split the tie cells
# Synthesis leaves one tie cell per constant and the scan inputs share one
# until the chains are stitched, so every load gets its own tie cell here,
# ahead of the spares, whose tie cells each serve one cluster.
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
connect_supplies

# Read the plan
set plan [json::json2dict [read [open flow/spare_plan.json]]]
set distance_rule [dict get $plan distance_um]
# Lattice pitch: centers on a staggered grid, a apart in x on every center
# row and a/2 apart in y, alternate rows shifted by a/2, so that every point
# of the plane lies within a/2 (Manhattan) of a center; the lattice is
# centered on the core
set pitch 26.0
# Keep-out margins: one site beside each M5 strap pair, and the port band
set strap_margin 0.054
set port_band 2.16
set port_reach 3.0

set site_width 0.054
set row_height 0.27
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Cluster rows: row A below, row B above, each in placement order
set row_cells {A {} B {}}
foreach entry [dict get $plan cluster] {
  set master [$db findMaster [dict get $entry master]]
  if {$master eq "NULL"} {
    error "spares: no master [dict get $entry master]"
  }
  for {set k 0} {$k < [dict get $entry count]} {incr k} {
    set name [dict get $entry class]
    if {[dict get $entry count] > 1} {
      append name $k
    }
    dict lappend row_cells [dict get $entry row] [list $name $master [dict get $entry ties]]
  }
}
set window_sites 0
foreach row {A B} {
  set sites 0
  foreach cell [dict get $row_cells $row] {
    incr sites [expr {[[lindex $cell 1] getWidth] / round($site_width * $dbu)}]
  }
  set window_sites [expr {max($window_sites, $sites)}]
}
set window [expr {$window_sites * $site_width}]

# Core, rows and the cells already placed (macros, taps, end caps)
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [um [$box xMin]] [um [$box xMax]] [$row getOrient]]
}
# The logic is not placed yet; the fixed cells are the macros, taps and
# end caps, listed by the rows that they cover.
set taken_at {}
set row_step [expr {round($row_height * $dbu)}]
set fixed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_step} {
    dict lappend taken_at $y [list [um [$box xMin]] [um [$box xMax]]]
  }
  incr fixed
}
puts "spares: $fixed fixed cells and macros"

# Keep-outs: the M5 strap pairs, whose via stacks reach down to the M2
# rails, and the port band, the rows along an edge within reach of its pins
# The M5 straps of both grids, as keep-out boxes
set strap_boxes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5" || [$sbox getDY] <= [$sbox getDX]} {
        continue
      }
      lappend strap_boxes [list [expr {[um [$sbox xMin]] - $strap_margin}] [um [$sbox yMin]] \
        [expr {[um [$sbox xMax]] + $strap_margin}] [um [$sbox yMax]]]
    }
  }
}
if {[llength $strap_boxes] < 2} {
  error "spares: no M5 straps found"
}
set port_spans {south {} north {} west {} east {}}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y < $core_bottom} {
      dict lappend port_spans south [list [expr {$x - $port_reach}] [expr {$x + $port_reach}]]
    } elseif {$y > $core_top} {
      dict lappend port_spans north [list [expr {$x - $port_reach}] [expr {$x + $port_reach}]]
    } elseif {$x < $core_left} {
      dict lappend port_spans west [list [expr {$y - $port_reach}] [expr {$y + $port_reach}]]
    } else {
      dict lappend port_spans east [list [expr {$y - $port_reach}] [expr {$y + $port_reach}]]
    }
  }
}
# Merge the spans of each edge into bands
set port_boxes {}
dict for {edge spans} $port_spans {
  set merged {}
  foreach span [lsort -real -index 0 $spans] {
    if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
    } else {
      lappend merged $span
    }
  }
  foreach span $merged {
    lassign $span from to
    switch $edge {
      south { lappend port_boxes [list $from $core_bottom $to [expr {$core_bottom + $port_band}]] }
      north { lappend port_boxes [list $from [expr {$core_top - $port_band}] $to $core_top] }
      west { lappend port_boxes [list $core_left $from [expr {$core_left + $port_band}] $to] }
      east { lappend port_boxes [list [expr {$core_right - $port_band}] $from $core_right $to] }
    }
  }
}
puts "spares: [llength $strap_boxes] M5 strap boxes, [llength $port_boxes] port bands"

# Whether a row spans x0..x1 at a y (database units)
proc row_orient_at {y x0 x1} {
  global rows_at
  if {![dict exists $rows_at $y]} {
    return ""
  }
  foreach segment [dict get $rows_at $y] {
    lassign $segment left right orient
    if {$left <= $x0 + 1e-6 && $x1 <= $right + 1e-6} {
      return $orient
    }
  }
  return ""
}

# Candidate windows: two stacked rows, in each stretch of both rows that
# is clear of straps, fixed cells and port bands, one window centered in
# the stretch on the site grid
proc row_segments {y} {
  global rows_at
  if {![dict exists $rows_at $y]} {
    return {}
  }
  set spans {}
  foreach segment [dict get $rows_at $y] {
    lappend spans [lrange $segment 0 1]
  }
  return $spans
}
proc orient_at {y x} {
  global rows_at
  foreach segment [dict get $rows_at $y] {
    if {[lindex $segment 0] <= $x && $x <= [lindex $segment 1]} {
      return [lindex $segment 2]
    }
  }
  return ""
}
set candidates {}
foreach y [lsort -integer [dict keys $rows_at]] {
  set y_up [expr {$y + $row_step}]
  set bottom [um $y]
  set top [expr {$bottom + 2 * $row_height}]
  # Spans of both rows
  set spans {}
  foreach a [row_segments $y] {
    foreach b [row_segments $y_up] {
      set left [expr {max([lindex $a 0], [lindex $b 0])}]
      set right [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$right - $left >= $window} {
        lappend spans [list $left $right]
      }
    }
  }
  if {![llength $spans]} {
    continue
  }
  # Blocked x spans at this height
  set blocked {}
  foreach row_y [list $y $y_up] {
    if {[dict exists $taken_at $row_y]} {
      lappend blocked {*}[dict get $taken_at $row_y]
    }
  }
  foreach box [concat $strap_boxes $port_boxes] {
    lassign $box x0 y0 x1 y1
    if {$y0 < $top - 1e-6 && $bottom < $y1 - 1e-6} {
      lappend blocked [list $x0 $x1]
    }
  }
  set blocked [lsort -real -index 0 $blocked]
  foreach span $spans {
    lassign $span left right
    set free_from $left
    foreach item [concat $blocked [list [list $right $right]]] {
      lassign $item x0 x1
      if {$x1 <= $free_from} {
        continue
      }
      set free_to [expr {min($x0, $right)}]
      if {$free_to - $free_from >= $window} {
        set wx [expr {($free_from + $free_to - $window) / 2.0}]
        set wx [expr {$core_left + ceil(($wx - $core_left) / $site_width - 1e-6) * $site_width}]
        if {$wx + $window <= $free_to + 1e-6} {
          lappend candidates [list $wx $bottom [expr {$wx + $window}] $top [orient_at $y $wx] [orient_at $y_up $wx]]
        }
      }
      set free_from [expr {max($free_from, $x1)}]
      if {$free_from >= $right} {
        break
      }
    }
  }
}
puts "spares: [llength $candidates] candidate windows of $window_sites sites"

# Centers of the lattice and the nearest free window of each
# A window closer than a quarter pitch to a chosen one is skipped, so that
# centers over a macro do not pile up at its edge.
set chosen {}
set half [expr {$pitch / 2.0}]
set columns [expr {int(ceil(($core_right - $core_left) / $half))}]
set center_rows [expr {int(ceil(($core_top - $core_bottom) / $half))}]
set x_start [expr {$core_left + ($core_right - $core_left - ($columns - 1) * $half) / 2.0}]
set y_start [expr {$core_bottom + ($core_top - $core_bottom - ($center_rows - 1) * $half) / 2.0}]
for {set j 0} {$j < $center_rows} {incr j} {
  set y [expr {$y_start + $j * $half}]
  for {set k [expr {$j % 2}]} {$k < $columns} {incr k 2} {
    set x [expr {$x_start + $k * $half}]
    set best ""
    set best_distance inf
    foreach candidate $candidates {
      lassign $candidate x0 y0 x1 y1
      set d [expr {abs(($x0 + $x1) / 2.0 - $x) + abs(($y0 + $y1) / 2.0 - $y)}]
      if {$d < $best_distance} {
        set near 0
        foreach other $chosen {
          lassign $other ox0 oy0 ox1 oy1
          if {abs(($x0 + $x1 - $ox0 - $ox1) / 2.0) + abs(($y0 + $y1 - $oy0 - $oy1) / 2.0) < $pitch / 4.0} {
            set near 1
            break
          }
        }
        if {!$near} {
          set best $candidate
          set best_distance $d
        }
      }
    }
    if {$best ne ""} {
      lappend chosen $best
    }
  }
}

# Cover the far corners
# Row sites are sampled every ten sites and at both row ends (the spare
# check measures every site). While a sample lies farther than the rule less
# half a micron, its nearest free window that overlaps no chosen one is
# added, which covers the core's corners and the macro edges that the
# lattice leaves long.
set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {[um [$box yMin]] + $row_height / 2.0}]
  set left [expr {[um [$box xMin]] + $site_width / 2.0}]
  set right [expr {[um [$box xMax]] - $site_width / 2.0}]
  for {set x $left} {$x < $right} {set x [expr {$x + 10 * $site_width}]} {
    lappend samples $x $y
  }
  lappend samples $right $y
}
proc farthest_sample {windows} {
  global samples
  set centers {}
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    lappend centers [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
  }
  set worst 0.0
  set worst_at {}
  foreach {x y} $samples {
    set nearest inf
    foreach {cx cy} $centers {
      set d [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$d < $nearest} {
        set nearest $d
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_at [list $x $y]
    }
  }
  return [list $worst {*}$worst_at]
}
proc windows_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}
set lattice_clusters [llength $chosen]
set added 0
lassign [farthest_sample $chosen] worst worst_x worst_y
while {$worst > $distance_rule - 0.5} {
  if {$added >= 10} {
    error "spares: ten added clusters leave a row site [format %.1f $worst] um from the nearest one"
  }
  set best ""
  set best_distance inf
  foreach candidate $candidates {
    lassign $candidate x0 y0 x1 y1
    set d [expr {abs(($x0 + $x1) / 2.0 - $worst_x) + abs(($y0 + $y1) / 2.0 - $worst_y)}]
    if {$d < $best_distance} {
      set free 1
      foreach other $chosen {
        if {[windows_overlap $candidate $other]} {
          set free 0
          break
        }
      }
      if {$free} {
        set best $candidate
        set best_distance $d
      }
    }
  }
  puts [format "spares: a sample lies %.1f um from the nearest cluster at (%.1f, %.1f); a cluster is added %.1f um from it" \
    $worst $worst_x $worst_y $best_distance]
  lappend chosen $best
  incr added
  lassign [farthest_sample $chosen] worst worst_x worst_y
}
puts "spares: $lattice_clusters clusters on the lattice and $added added"

# Place the clusters
# Cells go left to right in each row with the row's orientation, FIXED and
# dont_touch. Each input is tied to its least-leakage state by the
# cluster's own TIELO or TIEHI; outputs stay open.
set plan_file [open $reports/spare_plan.tsv w]
puts $plan_file "# Spare cells placed by flow/spares.tcl; cluster instance master x_um y_um orient"
set spare_area 0.0
set spare_cells 0
set cluster 0
set held {}
foreach window $chosen {
  lassign $window x0 y0 x1 y1 orient_a orient_b
  set prefix "spare_$cluster"
  set low [odb::dbNet_create $block "${prefix}_low"]
  set high [odb::dbNet_create $block "${prefix}_high"]
  foreach row {A B} y [list $y0 [expr {$y0 + $row_height}]] orient [list $orient_a $orient_b] {
    set x $x0
    foreach cell [dict get $row_cells $row] {
      lassign $cell kind master ties
      set name "${prefix}_$kind"
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus FIRM
      lappend held $inst
      switch [$master getName] {
        TIELOx1_ASAP7_75t_L { [$inst findITerm L] connect $low }
        TIEHIx1_ASAP7_75t_L { [$inst findITerm H] connect $high }
      }
      dict for {pin value} $ties {
        [$inst findITerm $pin] connect [expr {$value ? $high : $low}]
      }
      puts $plan_file [format "%d %s %s %.3f %.3f %s" $cluster $name [$master getName] $x $y $orient]
      set width [um [$master getWidth]]
      set spare_area [expr {$spare_area + $width * [um [$master getHeight]]}]
      incr spare_cells
      set x [expr {$x + $width}]
    }
  }
  lappend held $low $high
  incr cluster
}
foreach item $held {
  $item setDoNotTouch true
}
close $plan_file
connect_supplies

# Measure the share
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(TAPCELL|TIE)} [$master getName]] && ![string match spare_* [$inst getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set worst_at [list $worst_x $worst_y]
set share [expr {100.0 * $spare_area / $cell_area}]
set summary [format "spares: %d clusters, %d cells, %.1f um2, %.2f%% of %.1f um2 of logic cells (tie cells aside); worst distance %.1f um at (%.1f, %.1f), rule %.0f um" \
  $cluster $spare_cells $spare_area $share $cell_area $worst {*}$worst_at $distance_rule]
puts $summary
set report [open $reports/spares.txt w]
puts $report $summary
close $report
if {$worst > $distance_rule} {
  error "spares: a row site lies $worst um from the nearest cluster, over the rule of $distance_rule um"
}
if {$share < 1.0 || $share > 2.0} {
  error "spares: the spare share of [format %.2f $share]% lies outside 1% to 2%"
}

write_block $build/4_spares.odb
