# Floorplan
source [file dirname [info script]]/setup.tcl

read_db $build/2_scan.odb
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Measure the cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the outline
# The die is 3:2 and the cells and macros fill 54% of the core. The core
# margin is a whole number of rows and of sites, so both edges stay on grid.
set utilization 0.54
set aspect 1.5
set row_height 0.27
set site_width 0.054
set margin 1.08
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set a [expr {$aspect}]
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_height [expr {round(($die_height - 2 * $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {round($aspect * $die_height / $site_width) * $site_width}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set report [open $reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
puts $report [format "cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.2f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report

# Find the macros by master, in name order
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set values [macros_of fakeram_256x128]
set ingress [macros_of fakeregfile_64x64]
set queries [macros_of fakeram7_256x32]
set accumulators [macros_of fakeregfile_128x64]
if {[llength $values] != 2 || [llength $ingress] != 4 || [llength $queries] != 1 || [llength $accumulators] != 1} {
  error "expected 2 value, 4 ingress, 1 query and 1 accumulator macros"
}
lassign $values value_a value_b
set query [lindex $queries 0]
set accumulator [lindex $accumulators 0]

# Read a macro's width and height
proc size_of {name} {
  global block dbu
  set master [[$block findInst $name] getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Snap a macro corner to the site and row grid and place it
# The macro pins are all on the west edge in R0, so MY turns them east.
proc place_on_grid {name x y orientation} {
  global core_left core_bottom site_width row_height
  set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
  set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height) * $row_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# Place the value SRAMs and the accumulator from the north edge
# VA and VB face a dot-product channel with their pins, and the FP32
# rescale-and-add sits between VB and the accumulator, whose pins face west.
lassign [size_of $value_a] value_width value_height
lassign [size_of $accumulator] accumulator_width accumulator_height
set dot_channel 20.0
set rescale_channel 14.0
set accumulator_x [expr {$core_right - $accumulator_width}]
set value_b_x [expr {$accumulator_x - $rescale_channel - $value_width}]
set value_a_x [expr {$value_b_x - $dot_channel - $value_width}]
place_on_grid $value_a $value_a_x [expr {$core_top - $value_height}] MY
place_on_grid $value_b $value_b_x [expr {$core_top - $value_height}] R0
place_on_grid $accumulator $accumulator_x [expr {$core_top - $accumulator_height}] R0

# Place the ingress SRAMs as two mirrored pairs under the north band
# Each pair faces a shared channel, and the band above holds the north
# registers in full-width rows.
lassign [size_of [lindex $ingress 0]] ingress_width ingress_height
set north_band 12.0
set ingress_channel 12.0
set pair_gap 20.0
set ingress_y [expr {$core_top - $north_band - $ingress_height}]
set x [expr {$core_left + 14.0}]
foreach {first second} $ingress {
  place_on_grid $first $x $ingress_y MY
  place_on_grid $second [expr {$x + $ingress_width + $ingress_channel}] $ingress_y R0
  set x [expr {$x + 2 * $ingress_width + $ingress_channel + $pair_gap}]
}

# Place the query SRAM on the west edge, pins east
lassign [size_of $query] query_width query_height
set query_y [expr {$core_bottom + 16.0}]
place_on_grid $query $core_left $query_y MY

# Cut rows around the macros and add taps
# Rows stop 2 um from every macro edge, and the pin-side channels keep
# their rows for the hold buffers that the macro inputs need.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 \
  -halo_width_y 2

# Reserve half of every pin-side channel
# The first 10 um beside the pins stay at 50% density, so the hold buffers
# and the pin escapes have room after global placement has filled the rest.
set pin_channel 10.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "MY"} {
    create_blockage -region [list $right $bottom [expr {min($right + $pin_channel, $core_right)}] $top] -max_density 50
  } else {
    create_blockage -region [list [expr {max($left - $pin_channel, $core_left)}] $bottom $left $top] -max_density 50
  }
}

# Place the pins by edge
# North: the KV stream over the west half. West: the query port above the
# query SRAM. East: the output port below the accumulator. South: ring,
# scan, clocks and resets, with the core clock near the middle.
# Each pin is a 24 nm wide, 192 nm deep box centered on a track, M5 on the
# north and south edges and M4 on the east and west edges. The boxes are
# drawn in the database, since place_pin takes half a second a pin here.
proc place_pin_row {names edge start end} {
  global block dbu die_width die_height
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer [expr {$edge in {north south} ? "M5" : "M4"}]]
  set pitch [expr {round(0.048 * $dbu)}]
  set offset [expr {round(0.012 * $dbu)}]
  set half_width [expr {round(0.012 * $dbu)}]
  set depth [expr {round(0.192 * $dbu)}]
  set step [expr {($end - $start) / [llength $names]}]
  set position [expr {$start + $step / 2.0}]
  set die_right [expr {round($die_width * $dbu)}]
  set die_top [expr {round($die_height * $dbu)}]
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "no port $name"
    }
    set track [expr {$offset + round(($position * $dbu - $offset) / $pitch) * $pitch}]
    set pin [odb::dbBPin_create $bterm]
    switch $edge {
      north { odb::dbBox_create $pin $layer [expr {$track - $half_width}] [expr {$die_top - $depth}] [expr {$track + $half_width}] $die_top }
      south { odb::dbBox_create $pin $layer [expr {$track - $half_width}] 0 [expr {$track + $half_width}] $depth }
      west { odb::dbBox_create $pin $layer 0 [expr {$track - $half_width}] $depth [expr {$track + $half_width}] }
      east { odb::dbBox_create $pin $layer [expr {$die_right - $depth}] [expr {$track - $half_width}] $die_right [expr {$track + $half_width}] }
    }
    $pin setPlacementStatus PLACED
    set position [expr {$position + $step}]
  }
}
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set north [concat kv_valid kv_ready [bus kv_data 256]]
place_pin_row $north north $core_left [expr {$die_width / 2.0}]

set west [concat query_valid query_ready [bus query_data 32]]
set query_top [expr {$query_y + $query_height + 2.0}]
place_pin_row $west west $query_top [expr {$ingress_y - 2.0}]

set east [concat out_valid out_ready [bus out_data 64]]
place_pin_row $east east [expr {$core_bottom + 4.0}] [expr {$core_top - $accumulator_height - 4.0}]

set south [concat [bus scan_in 16] ring_in_valid [bus ring_in_data 8] ring_clk ring_rst_n \
  core_clk core_rst_n ring_out_valid [bus ring_out_data 8] scan_en [bus scan_out 16]]
place_pin_row $south south [expr {$die_width * 0.3}] [expr {$die_width * 0.7}]

# Connect the supply pins of the end caps and taps
connect_supplies

write_block $build/3_floorplan.odb
