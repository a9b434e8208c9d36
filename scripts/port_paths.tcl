# Port paths for the timing model

# Read the functional constraints without input driving cells and with
# scan_en free
# write_timing_model counts a port's driving cell into every arc of that
# port, the clock port's included, so the model and its check read a copy of
# constraints/func.sdc without set_driving_cell. set_drive 0 does not remove
# a driving cell in OpenSTA. The copy also leaves out the case analysis on
# scan_en, so that the model has its setup and hold arcs: scan_en switches in
# the mode shift, and a setup or hold value does not depend on the period.
# The other arcs stay as they are, since scan_en only selects between the
# flops' inputs and opens the clock gates.
proc read_model_constraints {copy {sdc constraints/func.sdc}} {
  set source [open $sdc]
  set lines [split [read $source] "\n"]
  close $source
  set kept {}
  set dropped 0
  set freed 0
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      if {[string index [string trimright $line] end] eq "\\"} {
        error "read_model_constraints: set_driving_cell continues on the next line"
      }
      incr dropped
      continue
    }
    if {[regexp {^\s*set_case_analysis\M} $line]} {
      if {![regexp {^\s*set_case_analysis 0 \[get_ports scan_en\]\s*$} $line]} {
        error "read_model_constraints: unknown case analysis: $line"
      }
      incr freed
      continue
    }
    lappend kept $line
  }
  if {$dropped == 0 || $freed != 1} {
    error "read_model_constraints: $dropped set_driving_cell lines and $freed case analyses on scan_en in $sdc"
  }
  set file [open $copy w]
  puts $file "# $sdc without set_driving_cell and with scan_en free, for the timing model"
  puts -nonewline $file [join $kept "\n"]
  close $file
  puts "port_paths: $dropped set_driving_cell lines and the case analysis on scan_en left out of $copy"
  read_constraints $copy
}

# Write the worst paths of every port as JSON
# Inputs get the setup and hold paths from each edge, to every endpoint, and
# outputs the latest and earliest path to each edge at the given load. Each
# report follows a line "### port NAME DIRECTION EDGE DELAY".
proc write_port_paths {file load} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set_load $load [all_outputs]
  set out [open $file w]
  puts $out "### load $load"
  set count 0
  foreach port [lsort -dictionary [lmap input [all_inputs] {get_full_name $input}]] {
    if {$port in $clock_ports} {
      puts $out "### clock $port"
      continue
    }
    foreach edge {rise fall} {
      foreach delay {max min} {
        utl::redirectStringBegin
        report_checks -${edge}_from [get_ports $port] -path_delay $delay -group_path_count 1000 \
          -endpoint_path_count 1 -format json -digits 4
        puts $out "### port $port input $edge $delay"
        puts $out [utl::redirectStringEnd]
      }
    }
    incr count
  }
  foreach port [lsort -dictionary [lmap output [all_outputs] {get_full_name $output}]] {
    foreach edge {rise fall} {
      foreach delay {max min} {
        utl::redirectStringBegin
        report_checks -${edge}_to [get_ports $port] -path_delay $delay -format json -digits 4
        puts $out "### port $port output $edge $delay"
        puts $out [utl::redirectStringEnd]
      }
    }
    incr count
  }
  close $out
  puts "port_paths: paths of $count ports written to $file"
}

# Write the earliest path to each output edge at each load as JSON
# OpenSTA times a load set after read_spef wrongly, so the SPEF is read again
# after every set_load. Each report follows a line "### port NAME output EDGE
# min" under a line "### load LOAD".
proc write_output_arrivals {file loads spef} {
  set outputs [lsort -dictionary [lmap output [all_outputs] {get_full_name $output}]]
  set out [open $file w]
  foreach load $loads {
    set_load $load [all_outputs]
    read_spef $spef
    puts $out "### load $load"
    foreach port $outputs {
      foreach edge {rise fall} {
        utl::redirectStringBegin
        report_checks -${edge}_to [get_ports $port] -path_delay min -format json -digits 4
        puts $out "### port $port output $edge min"
        puts $out [utl::redirectStringEnd]
      }
    }
    puts "port_paths: earliest output paths at $load fF written"
  }
  close $out
  puts "port_paths: earliest paths of [llength $outputs] outputs at [llength $loads] loads written to $file"
}
