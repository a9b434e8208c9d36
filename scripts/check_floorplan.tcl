# Floorplan and scan check

set aspect_target 1.5
set aspect_tolerance 0.01
set utilization_limit 66.0
set halo 2.0
set pin_channel_min 10.0
set dot_channel_min 18.0
set top_layer M7

# Read the placed design
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  error "no placed database (set ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
puts "check_floorplan: reading $::env(ODB)"

set failures 0
proc judge {ok what detail} {
  global failures
  if {$ok} {
    puts "ok   $what: $detail"
  } else {
    puts "FAIL $what: $detail"
    incr failures
  }
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {$die_height <= 0} {
  error "the database has no outline"
}

# Outline and utilization
set aspect [expr {$die_width / $die_height}]
judge [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] outline \
  [format "die %.3f x %.3f um, %.3f:1" $die_width $die_height $aspect]
set used 0.0
set macros {}
set flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[regexp {^(DFF|DHL|DLL|SDFL)} [$master getName]]} {
    lappend plain_flops [$inst getName]
  } elseif {[string match SDFH* [$master getName]]} {
    incr flops
  }
}
set utilization [expr {100.0 * $used / (($core_right - $core_left) * ($core_top - $core_bottom))}]
judge [expr {$utilization <= $utilization_limit}] utilization \
  [format "%.1f%% of the core with taps and macros (limit %.0f%%)" $utilization $utilization_limit]

# Scan flops
judge [expr {$flops > 0 && [llength $plain_flops] == 0}] "scan flops" \
  "$flops SDFH flops, [llength $plain_flops] other flops or latches [lrange $plain_flops 0 4]"

# Macro orientation
# fakeram pins are on the west edge in R0, so MY and R180 turn them east.
proc pin_side {inst} {
  return [expr {[$inst getOrient] in {MY R180} ? "east" : "west"}]
}
proc box {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc by_master {name} {
  global macros
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found [list [lindex [box $inst] 0] $inst]
    }
  }
  return [lmap pair [lsort -real -index 0 $found] {lindex $pair 1}]
}
set values [by_master fakeram_256x128]
set ingress [by_master fakeregfile_64x64]
set query [by_master fakeram7_256x32]
set accumulator [by_master fakeregfile_128x64]
judge [expr {[llength $values] == 2 && [llength $ingress] == 4 && [llength $query] == 1 && [llength $accumulator] == 1}] \
  macros "[llength $macros] macros: 2 value, 4 ingress, 1 query and 1 accumulator expected"

if {[llength $values] == 2 && [llength $accumulator] == 1} {
  lassign $values value_a value_b
  judge [expr {[pin_side $value_a] eq "east" && [pin_side $value_b] eq "west"}] "value SRAM pins" \
    "[$value_a getName] pins [pin_side $value_a], [$value_b getName] pins [pin_side $value_b], facing each other"
  set dot [expr {[lindex [box $value_b] 0] - [lindex [box $value_a] 2]}]
  judge [expr {$dot >= $dot_channel_min}] "dot-product channel" [format "%.2f um (at least %.0f)" $dot $dot_channel_min]
  judge [expr {[lindex [box $value_a] 3] >= $core_top - 1.0 && [lindex [box $value_b] 3] >= $core_top - 1.0}] \
    "value SRAM place" "both stand from the north edge"
  set accumulator [lindex $accumulator 0]
  judge [expr {[pin_side $accumulator] eq "west" && [lindex [box $accumulator] 0] > [lindex [box $value_b] 2]
      && [lindex [box $accumulator] 3] >= $core_top - 1.0}] "accumulator" \
    "[$accumulator getName] east of [$value_b getName] at the north edge, pins [pin_side $accumulator]"
}
if {[llength $query] == 1} {
  set query [lindex $query 0]
  judge [expr {[pin_side $query] eq "east" && [lindex [box $query] 0] <= $core_left + 1.0}] "query SRAM" \
    "[$query getName] on the west edge, pins [pin_side $query]"
}
if {[llength $ingress] == 4} {
  foreach {first second} $ingress {
    judge [expr {[pin_side $first] eq "east" && [pin_side $second] eq "west"}] "ingress pair" \
      "[$first getName] pins [pin_side $first], [$second getName] pins [pin_side $second], facing a shared channel"
  }
}

# Macro keep-outs
# No row may come within the halo of a macro, so no legal cell can, and each
# pin side keeps a channel to the next macro or to the core edge.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}
foreach inst $macros {
  lassign [box $inst] x0 y0 x1 y1
  set keep_out [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  set intruders 0
  foreach row $rows {
    if {[overlaps $row $keep_out]} {
      incr intruders
    }
  }
  judge [expr {$intruders == 0}] "keep-out" "[$inst getName]: $intruders rows within $halo um"

  if {[pin_side $inst] eq "east"} {
    set channel [expr {$core_right - $x1}]
  } else {
    set channel [expr {$x0 - $core_left}]
  }
  foreach other $macros {
    lassign [box $other] ox0 oy0 ox1 oy1
    if {$other eq $inst || $oy1 <= $y0 || $oy0 >= $y1} {
      continue
    }
    if {[pin_side $inst] eq "east" && $ox0 >= $x1} {
      set channel [expr {min($channel, $ox0 - $x1)}]
    } elseif {[pin_side $inst] eq "west" && $ox1 <= $x0} {
      set channel [expr {min($channel, $x0 - $ox1)}]
    }
  }
  judge [expr {$channel >= $pin_channel_min}] "pin channel" \
    [format "%s: %.2f um on the %s side (at least %.0f)" [$inst getName] $channel [pin_side $inst] $pin_channel_min]
}
# Pin sides
# North: kv_* over the west half. West: query_*. East: out_*. South: ring,
# scan, clocks and resets.
proc edge_of {bterm} {
  global die_width die_height
  set box [$bterm getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  set distances [list [list north [expr {$die_height - $y}]] [list south $y] [list west $x] [list east [expr {$die_width - $x}]]]
  return [list [lindex [lsort -real -index 1 $distances] 0 0] $x]
}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED ""}} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign [edge_of $bterm] edge x
  switch -glob $name {
    kv_* { set ok [expr {$edge eq "north" && $x <= $die_width / 2.0}] }
    query_* { set ok [expr {$edge eq "west"}] }
    out_* { set ok [expr {$edge eq "east"}] }
    default { set ok [expr {$edge eq "south"}] }
  }
  if {!$ok} {
    lappend misplaced "$name on the $edge edge"
  }
}
judge [expr {$pins > 0 && [llength $misplaced] == 0}] "pin sides" "$pins signal pins, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# Routing layers
# Supply straps and block pins stay on M7 and below, the supply pins are on
# M7, and every layer that the flow routes or draws on is M7 or below.
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
set supply_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high "[$bterm getName] on [$layer getName]"
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $top_layer} {
          lappend high "[$bterm getName] supply pin on [$layer getName]"
        }
        incr supply_pins
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend high "[$net getName] strap on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
judge [expr {[llength $high] == 0}] "layers in the design" "[llength $high] shapes above $top_layer [lrange $high 0 4]"
judge [expr {$supply_pins > 0}] "supply pins" "$supply_pins supply pin shapes on $top_layer"

set settings {}
foreach file [glob -nocomplain [file join [file dirname [info script]] .. flow *.tcl]] {
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {match layer} [regexp -all -inline -- {set_routing_layers[^\n]*-(?:signal|clock)\s+M\d-(M\d)} $text] {
    lappend settings "[file tail $file] routes to $layer"
  }
  foreach {match layers} [regexp -all -inline -- {-(?:layers?|pins)\s+\{?([M0-9 ]+)} $text] {
    foreach layer [regexp -all -inline {M\d} $layers] {
      lappend settings "[file tail $file] uses $layer"
    }
  }
}
set high [lsearch -all -inline -regexp $settings {M[89]$}]
judge [expr {[llength $settings] > 0 && [llength $high] == 0}] "layers in the flow" \
  "[llength $settings] layer settings, [llength $high] above $top_layer [lrange $high 0 4]"

if {$failures} {
  error "check_floorplan: $failures failures"
}
puts "check_floorplan: passed"
