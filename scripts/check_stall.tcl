# Global stall check

set stall_next_net stall_next
set corner SS
set sequential_masters {^(SDF|DFF|DHL|DLL|ICG)}

# Gates that the stall does not hold
# Each pattern is a clock gate instance and the section of the specification
# that leaves it running. A returning SRAM word is written into its read-data
# buffer whatever the stall (Stall and flow control, SRAM reads), so those
# buffers are listed along with the units that the stall never holds.
set unstalled {
  {u_kv_ingress/u_input_gate/*}          "ingress buffer write side (Stall and flow control)"
  {u_kv_ingress/u_key_queue/*}           "ingress buffer write side, key descriptor queue (Stall and flow control)"
  {u_kv_ingress/u_value_queue/*}         "ingress buffer write side, value descriptor queue (Stall and flow control)"
  {u_query_store/u_load*}                "query loader (Stall and flow control)"
  {u_output_stage/u_fifo/u_data_gate/*}  "output FIFO read side (Stall and flow control)"
  {u_engine_control/u_counter_gate/*}    "status counters (Stall and flow control)"
  {u_config_ring/*}                      "ring (Stall and flow control)"
  {*/u_header/g_entry*.u_gate/*}         "unpacker header read-data buffer (SRAM reads)"
  {*/u_payload/g_entry*.u_gate/*}        "unpacker payload read-data buffer (SRAM reads)"
  {u_query_store/u_buffer_gate/*}        "query element read-data buffer (SRAM reads)"
  {u_weighted_sum/u_value_buffer/*}      "weighted sum value read-data buffer (SRAM reads)"
  {u_weighted_sum/u_accumulator_buffer/*} "weighted sum accumulator read-data buffer (SRAM reads)"
  {u_output_stage/u_drain_buffer/*}      "drain accumulator read-data buffer (SRAM reads)"
  {spare_*}                              "unused spare clock gates, enable tied off (Floorplan, Spare cells)"
}

set failures 0
proc judge {ok what detail} {
  global failures
  if {$ok} {
    puts "PASS $what: $detail"
  } else {
    puts "FAIL $what: $detail"
    incr failures
  }
}

# Stop with a failure on anything that cannot be read
proc give_up {message} {
  puts "FAIL check_stall: $message"
  exit 1
}

# Load the cells, the routed database and the SS views
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  give_up "no database (set ODB)"
}
set database_dir [file dirname $::env(ODB)]
set ::env(CORNERS) $corner
if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) $database_dir
}
if {![info exists ::env(NUM_CORES)]} {
  set ::env(NUM_CORES) 2
}
if {[catch {source [file dirname [info script]]/../flow/setup.tcl} message]} {
  give_up "setup: $message"
}
puts "check_stall: reading $::env(ODB)"
if {[catch {read_db $::env(ODB)} message]} {
  give_up "read_db $::env(ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  give_up "$::env(ODB) holds no placed cells"
}

proc is_register {inst} {
  global sequential_masters
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp $sequential_masters [$master getName]]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow a net back through buffers to its first other driver
proc buffer_root {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Stall registers
# Every register named *stall* whose D input comes from the next-state net,
# possibly through repair buffers, is a stall register.
set stall_root [$block findNet $stall_next_net]
if {$stall_root eq "NULL"} {
  give_up "no net $stall_next_net in the database"
}
set stall_registers {}
set other_named 0
foreach inst [$block getInsts] {
  if {![string match *stall* [$inst getName]] || ![is_register $inst]} {
    continue
  }
  set data [$inst findITerm D]
  if {$data ne "NULL" && [$data getNet] ne "NULL" && [buffer_root [$data getNet]] eq $stall_root} {
    lappend stall_registers $inst
  } else {
    incr other_named
  }
}
puts "check_stall: stall registers loaded from $stall_next_net ($other_named other registers named *stall*)"
set stall_units {}
foreach inst $stall_registers {
  set unit [lindex [split [$inst getName] /] 0]
  dict lappend stall_units $unit [$inst getName]
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} {
      break
    }
  }
  set loads [expr {[llength [[$output getNet] getITerms]] - 1}]
  puts [format "  %-40s %-22s %3d loads on %s" [$inst getName] [[$inst getMaster] getName] $loads [[$output getMTerm] getName]]
}
judge [expr {[llength $stall_registers] > 0}] "stall registers" \
  "[llength $stall_registers] in [dict size $stall_units] units"
set repeated {}
dict for {unit names} $stall_units {
  if {[llength $names] > 1} {
    lappend repeated $unit
  }
}
judge [expr {[llength $repeated] == 0}] "one stall register a unit" \
  [expr {$repeated eq "" ? "every unit has exactly one" : "more than one in $repeated"}]

# Registers behind each net
# Walks back through combinational cells and stops at registers, macros,
# ports and constants.
proc fan_in_registers {net} {
  set seen [dict create $net 1]
  set pending [list $net]
  set sources {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set driver [driver_of $net]
    if {$driver eq ""} {
      if {[llength [$net getBTerms]] > 0} {
        dict set sources "port [[lindex [$net getBTerms] 0] getName]" 1
      } else {
        dict set sources "undriven [$net getName]" 1
      }
      continue
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      dict set sources [$inst getName] 1
      continue
    }
    set inputs 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      incr inputs
      set input [$iterm getNet]
      if {![dict exists $seen $input]} {
        dict set seen $input 1
        lappend pending $input
      }
    }
    if {$inputs == 0} {
      dict set sources "constant [$inst getName]" 1
    }
  }
  return [dict keys $sources]
}

# A spare clock gate is left out only while its enable is still tied
proc unstalled_reason {name} {
  global unstalled block
  foreach {pattern reason} $unstalled {
    if {[string match $pattern $name]} {
      if {$pattern eq "spare_*"} {
        set enable [[[$block findInst $name] findITerm ENA] getNet]
        set tied 0
        if {$enable ne "NULL"} {
          foreach iterm [$enable getITerms] {
            if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
              set tied 1
            }
          }
        }
        return [expr {$tied ? $reason : ""}]
      }
      return $reason
    }
  }
  return ""
}

# Clock gates left running
puts "check_stall: clock gates that the specification leaves running"
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
judge [expr {[llength $gates] > 0}] "clock gates" "[llength $gates] ICG cells"
set stall_names [lmap inst $stall_registers {$inst getName}]
foreach {pattern reason} $unstalled {
  set count 0
  set following 0
  foreach inst $gates {
    if {[string match $pattern [$inst getName]]} {
      incr count
      set enable [[$inst findITerm ENA] getNet]
      if {$enable eq "NULL"} {
        continue
      }
      foreach source [fan_in_registers $enable] {
        if {$source in $stall_names} {
          incr following
          break
        }
      }
    }
  }
  puts [format "  %-40s %3d gates, %3d on a stall register  %s" $pattern $count $following $reason]
}

# Stall in every pipeline gate enable
puts "check_stall: tracing the enable of every pipeline clock gate"
set checked 0
set exempt 0
set traced_enables {}
foreach inst $gates {
  set name [$inst getName]
  if {[unstalled_reason $name] ne ""} {
    incr exempt
    continue
  }
  incr checked
  lappend traced_enables [string map {\\ {}} "$name/ENA"]
  set enable [[$inst findITerm ENA] getNet]
  if {$enable eq "NULL"} {
    judge 0 "gate $name" "enable is not connected"
    continue
  }
  set sources [fan_in_registers $enable]
  set found {}
  foreach source $sources {
    if {$source in $stall_names} {
      lappend found $source
    }
  }
  set unit [lindex [split $name /] 0]
  set own [expr {[dict exists $stall_units $unit] ? [dict get $stall_units $unit] : {}}]
  set has_own 0
  foreach source $found {
    if {$source in $own} {
      set has_own 1
    }
  }
  if {[llength $found] == 0} {
    judge 0 "gate $name" "no stall register behind the enable ([llength $sources] sources: [lrange [lsort $sources] 0 5])"
  } elseif {!$has_own} {
    judge 0 "gate $name" "enable follows [join $found {, }], not the stall register of $unit"
  } else {
    puts [format "  ok %-52s %3d sources, stall from %s" $name [llength $sources] [join $found {, }]]
  }
}
judge [expr {$checked > 0}] "gates traced" "$checked pipeline gates traced, $exempt left running"

# Read the constraints
# A routed block is timed with propagated clocks, a placed one with ideal
# clocks, as in the flow stages before the clock tree.
set routed [expr {[$stall_root getWire] ne "NULL"}]
if {$routed} {
  set ::clock_tree_built 1
}
if {[catch {read_constraints constraints/func.sdc} message]} {
  give_up $message
}
source $platform_dir/setRC.tcl

# Read the parasitics
# SPEF names a file. Otherwise a routed block takes the newest SPEF that the
# flow wrote beside it (the ECO stage writes 10_route.spef, and 6_final.spef
# after a repair, the final report 6_final_SS.spef), and is extracted here if
# there is none. Extraction alone leaves STA without parasitics, so the
# extracted SPEF is written and read back.
set spef ""
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
  if {![file exists $spef]} {
    give_up "no SPEF $spef"
  }
} elseif {$routed} {
  set newest 0
  foreach candidate [list $database_dir/6_final_$corner.spef $database_dir/6_final.spef $database_dir/10_route.spef] {
    if {[file exists $candidate] && [file mtime $candidate] > $newest} {
      set spef $candidate
      set newest [file mtime $candidate]
    }
  }
  if {$spef eq ""} {
    puts "check_stall: no SPEF beside $::env(ODB), extracting the routed wires"
    define_process_corner -ext_model_index 0 X
    if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
      give_up "extract_parasitics: $message"
    }
    set spef $::env(BUILD_DIR)/check_stall_$corner.spef
    write_spef $spef
  }
}
if {$spef ne ""} {
  puts "check_stall: reading $spef"
  utl::teeStringBegin
  set status [catch {read_spef -corner $corner $spef} message]
  set log [utl::teeStringEnd]
  if {$status} {
    give_up "read_spef $spef: $message"
  }
  set unmatched [regexp -all -line {^.*WARNING.*$} $log]
  utl::teeStringBegin
  report_parasitic_annotation
  set log [utl::teeStringEnd]
  set unannotated -1
  regexp {Found (\d+) unannotated drivers} $log match unannotated
  # Count the outputs that drive nothing, which have no parasitics to annotate
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        incr floating
      }
    }
  }
  judge [expr {$unmatched == 0 && $unannotated >= 0 && $unannotated <= $floating}] "parasitics" \
    "$spef, $unmatched warnings while reading, $unannotated drivers without parasitics ($floating drive nothing)"
} else {
  puts "check_stall: $::env(ODB) is not routed, estimating wires from placement with ideal clocks"
  estimate_parasitics -placement
}

# Report the worst of a set of paths
proc judge_worst {what paths} {
  if {[llength $paths] == 0} {
    give_up "no timed path for $what"
  }
  set worst_path [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst_path slack]} {
      set worst_path $path
    }
  }
  set worst [get_property $worst_path slack]
  set start [get_full_name [get_property $worst_path startpoint]]
  set end [get_full_name [get_property $worst_path endpoint]]
  judge [expr {$worst >= 0}] $what \
    [format "worst slack %.1f ps over %d endpoints (%s to %s)" $worst [llength $paths] $start $end]
}

# Setup slack from the stall registers at SS
set from [get_cells $stall_names]
if {[llength $from] != [llength $stall_names]} {
  give_up "STA finds [llength $from] of [llength $stall_names] stall registers"
}
set paths [find_timing_paths -from $from -path_delay max -group_path_count 100000 -endpoint_path_count 1]
judge_worst "setup from stall registers at $corner" $paths

# Setup to the pipeline gate enables alone
# The database escapes the brackets of generate blocks and STA does not, so
# both names are compared without backslashes.
set enable_pins {}
foreach pin [get_pins -hierarchical */ENA] {
  if {[string map {\\ {}} [get_full_name $pin]] in $traced_enables} {
    lappend enable_pins $pin
  }
}
if {[llength $enable_pins] != [llength $traced_enables]} {
  give_up "STA finds [llength $enable_pins] of [llength $traced_enables] traced gate enables"
}
set paths [find_timing_paths -from $from -to $enable_pins -path_delay max -group_path_count 100000 -endpoint_path_count 1]
judge_worst "setup from stall registers to [llength $enable_pins] gate enables at $corner" $paths
report_checks -from $from -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1

# Verdict
if {$failures > 0} {
  puts "check_stall: $failures failures"
  exit 1
}
puts "check_stall: every pipeline clock gate follows its unit's stall register"
