# Scan chain stitching
source [file dirname [info script]]/setup.tcl

read_db $build/6_place.odb
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_chains 15

# Sort the scan flops by clock
# The SRAM macros are registers to the timer too, and stay off the chains.
set ring_flops {}
foreach cell [all_registers -clock [get_clocks ring_clk] -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    lappend ring_flops [$inst getName]
  }
}
set core_flops {}
foreach cell [all_registers -clock [get_clocks core_clk] -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    lappend core_flops [$inst getName]
  }
}
# The spare flops stay off the chains, with their pins tied (specification,
# section Floorplan, Spare cells), and are not counted.
set scan_count 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
    } else {
      incr scan_count
    }
  }
}
foreach name [concat $ring_flops $core_flops] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
    error "register $name is not a scan flop"
  }
}
if {[llength $ring_flops] + [llength $core_flops] != $scan_count} {
  error "$scan_count scan flops, but [llength $core_flops] on core_clk and [llength $ring_flops] on ring_clk"
}
puts "Scan flops: [llength $core_flops] on core_clk, [llength $ring_flops] on ring_clk; $spare_flops spare flops off the chains"

# Read a flop's center in microns
proc center {name} {
  global block dbu
  set box [[$block findInst $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Order flops up one side of a strip and down the other
# Both ends of every chain then lie on the south edge, next to the scan pins.
# Each half runs row by row, alternating in x.
proc strip_order {names} {
  set placed {}
  foreach name $names {
    lappend placed [list $name {*}[center $name]]
  }
  set placed [lsort -real -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set order {}
  foreach side {up down} part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] {
    set rows {}
    foreach flop $part {
      dict lappend rows [expr {int([lindex $flop 2] / 0.27)}] $flop
    }
    set row_keys [lsort -integer [dict keys $rows]]
    if {$side eq "down"} {
      set row_keys [lreverse $row_keys]
    }
    set forward 1
    foreach key $row_keys {
      set row [lsort -real -index 1 [dict get $rows $key]]
      if {!$forward} {
        set row [lreverse $row]
      }
      foreach flop $row {
        lappend order [lindex $flop 0]
      }
      set forward [expr {!$forward}]
    }
  }
  return $order
}

# Split the core flops into strips of equal count from west to east
set sorted [lsort -real -index 1 [lmap name $core_flops {list $name {*}[center $name]}]]
set total [llength $sorted]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [strip_order [lmap flop [lrange $sorted $first $last] {lindex $flop 0}]]
}
lappend chains [strip_order $ring_flops]

# Keep synchronizer first stages off the chain ends
# A chain that ends on a first stage would carry a metastable value to
# scan_out, so the last other flop trades places with it.
set stitched {}
foreach order $chains {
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
  if {[string match *_sync/stage1* [lindex $order end]]} {
    error "chain ends on [lindex $order end]"
  }
  lappend stitched $order
}

# Remove a tie cell that has no load left
proc drop_tie {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
    return [llength $ties]
  }
  return 0
}

# Find or make the net on a flop's output
proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Stitch the chains
# SDFH has only QN, so every link inverts the data once. Each scan_out
# keeps the port buffer that synthesis put after its tie cell.
set ties_removed 0
set summary {}
set report [open $reports/scan_chains_stitched.txt w]
puts $report [format "%-5s %-8s %-9s %s" chain position inverted flop]
for {set chain 0} {$chain < [llength $stitched]} {incr chain} {
  set order [lindex $stitched $chain]
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $source
  }
  set position 0
  set length 0.0
  set previous {}
  foreach name $order {
    set here [center $name]
    if {$previous ne ""} {
      set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    set old [$si getNet]
    $si disconnect
    if {$old ne "NULL"} {
      incr ties_removed [drop_tie $old]
    }
    $si connect $source
    puts $report [format "%-5d %-8d %-9d %s" $chain $position [expr {$position % 2}] $name]
    set source [output_net $inst]
    incr position
  }

  # Drive scan_out from the last flop through its port buffer
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set port_buffer {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "scan_out\[$chain\] has no port buffer"
  }
  set input [$port_buffer findITerm A]
  set old [$input getNet]
  $input disconnect
  incr ties_removed [drop_tie $old]
  $input connect $source
  set inverted [expr {[llength $order] % 2 ? "inverted" : "not inverted"}]
  lappend summary [format "chain %2d: %4d flops, %6.0f um between flops, scan_out %s" $chain [llength $order] $length $inverted]
  puts [lindex $summary end]
}
puts $report ""
puts $report [join $summary "\n"]
close $report

# Check that no scan input is left on a tie cell, spare flops aside
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      error "[$inst getName]/SI is still tied"
    }
  }
}
puts "Removed $ties_removed tie cells"

# Buffer scan_en and the new scan nets
# Case analysis holds scan_en in the functional constraints, so it is
# released here and the enable gets a buffer tree like any data net.
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]

# Buffer every data input
# Synthesis leaves the inputs on logic pins, and the hold buffers of the
# clock tree step covered a port only where it had one load (out_ready and
# ring_in_valid kept a logic load). buffer_ports runs here, once scan_in and
# scan_en are connected and scan_en is free of case analysis, which it would
# skip. dont_touch on each buffer and its port net keeps the later repairs
# from removing the buffer or putting logic ahead of it.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L
foreach port [all_inputs -no_clocks] {
  set net [[$block findBTerm [get_name $port]] getNet]
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
      error "input [get_name $port] reaches [$buffer getName] with no port buffer"
    }
    set_dont_touch [get_cells [$buffer getName]]
  }
  set_dont_touch [get_nets [$net getName]]
}

estimate_parasitics -placement
repair_design
connect_supplies

# Legalize
detailed_placement
check_placement -verbose

write_block $build/7_stitch.odb
