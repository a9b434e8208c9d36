# Scan flop insertion
source [file dirname [info script]]/setup.tcl

read_verilog $build/1_synth.v
link_design scutum_attn
set block [ord::get_db_block]
set db [ord::get_db]

# Count the synthesized cells by unit
# Instance names keep the unit's instance as their first part.
set dbu [$block getDefUnits]
set fields {cells area flops gates slvt macros}
array set count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
  foreach field $fields {
    if {![info exists count($unit,$field)]} {
      set count($unit,$field) 0
    }
  }
  if {[$master isBlock]} {
    incr count($unit,macros)
    continue
  }
  incr count($unit,cells)
  set count($unit,area) [expr {$count($unit,area) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match DFF* [$master getName]]} {
    incr count($unit,flops)
  }
  if {[string match ICG* [$master getName]]} {
    incr count($unit,gates)
  }
  if {[string match *_SL [$master getName]]} {
    incr count($unit,slvt)
  }
}
set units [lsort -dictionary -unique [lmap key [array names count] {lindex [split $key ,] 0}]]
foreach field $fields {
  set count(total,$field) 0
  foreach unit $units {
    set count(total,$field) [expr {$count(total,$field) + $count($unit,$field)}]
  }
}
set report [open $reports/synth_units.txt w]
puts $report [format "%-18s %8s %10s %7s %9s %6s %7s" unit cells area_um2 flops icg slvt macros]
foreach unit [concat $units total] {
  puts $report [format "%-18s %8d %10.1f %7d %9d %6d %7d" $unit $count($unit,cells) $count($unit,area) \
    $count($unit,flops) $count($unit,gates) $count($unit,slvt) $count($unit,macros)]
}
close $report
puts "Synthesized cells: $count(total,cells)"

# Find the scan enable and a tie-low net for the scan inputs
# The scan inputs are tied until the chains are stitched after placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_tie_lo]
set tie_net [odb::dbNet_create $block scan_tie_lo]
[$tie findITerm L] connect $tie_net

# Swap every DFFHQN for the SDFH of the same drive
# scan_replace crashes on this platform, and swapMaster refuses masters with
# other pins, so each flop is rebuilt under its own name.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $tie_net
  incr swapped
}
puts "Swapped $swapped flops to scan flops"

# Check that no plain flop is left
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFF* [$master getName]]} {
    error "[$inst getName] is still a plain flop ([$master getName])"
  }
}
if {$swapped == 0} {
  error "no flop was swapped"
}

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
connect_supplies

write_block $build/2_scan.odb
