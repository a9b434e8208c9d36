# Netlist connections
# Reads one synthesized netlist as the scan stage does, so that cells and nets
# get the names that they have in the database, and writes one line for each
# cell pin: cell, master, pin, direction, the pin or port that drives it, and
# the cell's module.
source [file dirname [info script]]/../flow/setup.tcl

set netlist $::env(NETLIST)
read_verilog $netlist
link_design scutum_attn
set block [ord::get_db_block]
set top_module [[$block getTopModule] getName]

# Name the driver of a net
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "port:[$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return "none"
}

# Write every signal pin
set out [open $::env(OUT) w]
puts $out "# connections of $netlist"
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set module [expr {[$inst getModule] eq "NULL" ? $top_module : [[$inst getModule] getName]}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set direction [string tolower [$mterm getIoType]]
    if {$net eq "NULL"} {
      set net_name "-"
      set driver "none"
    } else {
      set net_name [$net getName]
      set driver [driver_of $net]
    }
    puts $out [join [list [$inst getName] $master [$mterm getName] $direction $net_name $driver $module] "\t"]
  }
  incr count
}

# Write the output ports
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT"} {
    puts $out [join [list "port" "-" [$bterm getName] "output" [[$bterm getNet] getName] [driver_of [$bterm getNet]] $top_module] "\t"]
  }
}
close $out
puts "connections: $count cells of $netlist written to $::env(OUT)"
