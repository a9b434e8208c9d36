# Session setup
source [file dirname [info script]]/platform.tcl
source $platform_dir/liberty_suppressions.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(NUM_CORES)

# Read the technology, cells and macros
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Read the timing views
# The cell libraries go first, so the constraints are in ps and fF.
set timing_corners [split $::env(CORNERS)]
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach vt $vt_flavours {
    foreach lib [cell_libs $vt $corner] {
      read_liberty -corner $corner $lib
    }
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}

# Connect every supply pin
# global_connect skips a cell marked dont_touch (ODB-0383), and the port
# buffers carry that mark from scan stitching on, so the mark is lifted for
# the moment.
proc connect_supplies {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend held $inst
      $inst setDoNotTouch false
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch true
  }
}

# Stop on a supply pin that is not on VDD or VSS
proc stop_on_open_supply {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        if {$open < 10} {
          puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins not on VDD or VSS"
  }
}

# Write a stage's database, whole supplies only
proc write_block {file} {
  stop_on_open_supply
  write_db $file
}

# Read constraints and stop on any name that matches nothing
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  if {[regexp -line {^.*(WARNING|ERROR) STA.*$} $log line]} {
    error "constraints $sdc: $line"
  }
}

# Whether a pin is an unused spare flop's clock, tied by its own cluster
proc is_tied_spare_clock {pin_name} {
  if {![regexp {^(spare_\d+)_flop\d+/CLK$} $pin_name -> cluster]} {
    return 0
  }
  set block [ord::get_db_block]
  set inst [$block findInst [lindex [split $pin_name /] 0]]
  if {$inst eq "NULL"} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      return [expr {[string match TIE* [[$driver getMaster] getName]] && [string match ${cluster}_tie_* [$driver getName]]}]
    }
  }
  return 0
}

# Stop on unconstrained endpoints and unclocked registers
# The unused spare flip-flops alone may stand unclocked: their clock pins
# are tied (specification, section Floorplan, Spare cells), so a group of
# unclocked register pins passes only if every pin in it is a spare flop's
# CLK on its own cluster's tie cell.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set log [string trim [utl::teeStringEnd]]
  set group ""
  set spare_pins 0
  foreach line [split $log "\n"] {
    if {[regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} $line -> count]} {
      set group unclocked
      set expected $count
      continue
    }
    if {$group eq "unclocked" && [regexp {^  (\S+)$} $line -> pin]} {
      if {![is_tied_spare_clock $pin]} {
        error "check_setup: register pin $pin is unclocked"
      }
      incr spare_pins
      continue
    }
    error "check_setup is not clean: $line"
  }
  if {$group eq "unclocked" && $spare_pins != $expected} {
    error "check_setup: $expected unclocked register pins, $spare_pins of them listed"
  }
  if {$spare_pins > 0} {
    puts "check_constraints: $spare_pins unclocked pins, all of them spare flops' tied clock pins"
  }
}

# Report WNS and TNS by path group and the worst path of each
# Paths are grouped by class: ports, SRAM reads and writes, the crossings
# and resets (the path delay group) and register to register by clock.
proc report_timing_summary {file} {
  set macros [get_cells -filter "ref_name =~ fake*"]
  group_path -name input -from [all_inputs]
  group_path -name output -to [all_outputs]
  group_path -name sram_read -from $macros
  group_path -name sram_write -to $macros
  set report [open $file w]
  puts $report [format "%-14s %10s %10s %8s %9s" group worst_ps tns_ps failing endpoints]
  foreach group [sta::path_group_names] {
    set paths [find_timing_paths -path_group [list $group] -group_path_count 100000 -endpoint_path_count 1]
    set worst inf
    set total 0.0
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {[llength $paths] == 0} {
      continue
    }
    puts $report [format "%-14s %10.1f %10.1f %8d %9d" [string map {" " _} $group] $worst $total $failing [llength $paths]]
  }
  puts $report ""
  close $report
  foreach group [sta::path_group_names] {
    if {[llength [find_timing_paths -path_group [list $group]]] == 0} {
      continue
    }
    utl::redirectFileAppendBegin $file
    report_checks -path_group [list $group] -format full_clock_expanded -fields {fanout cap slew} -digits 1
    utl::redirectFileEnd
  }
}
