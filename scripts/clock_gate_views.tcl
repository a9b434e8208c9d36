# Clock gate views for shift timing

# Copy a SEQ library without the condition on the gates' fall arc
# The kit's ICG cells have a default CLK to GCLK arc (rise and fall) and a
# fall-only arc under (ENA) + (!ENA * SE). With scan_en held at 1 that
# condition is true, so OpenSTA disables the default arc and no rising edge
# reaches GCLK. Without the condition both arcs stay in use, which is how the
# sign-off command reads these cells. In func the condition is unknown, so
# nothing changes there.
proc open_clock_gates {source target} {
  set channel [open $source]
  if {[file extension $source] eq ".gz"} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  set gates [regexp -all {cell \(ICG} $text]
  set pattern {(timing_type : combinational_fall;[ \t]*\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";[ \t]*\n}
  set opened [regsub -all $pattern $text {\1} text]
  if {$gates == 0 || $opened != $gates} {
    error "clock gate views: $opened conditional fall arcs in the $gates clock gates of $source"
  }
  file mkdir [file dirname $target]
  set channel [open $target.[pid] w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $target.[pid] $target
  puts "clock gate views: [file tail $target], $opened gates"
}

# Read every SEQ library through its copy
# The copies go to BUILD_DIR/liberty. KIT_CLOCK_GATES=1 reads the kit's
# files as they are.
set clock_gate_views "kit clock gate views"
if {![info exists ::env(KIT_CLOCK_GATES)] || !$::env(KIT_CLOCK_GATES)} {
  set clock_gate_views "clock gates without the fall arc condition"
  rename read_liberty read_kit_liberty
  proc read_liberty {args} {
    set source [lindex $args end]
    if {[string match *_SEQ_* [file tail $source]]} {
      set target $::env(BUILD_DIR)/liberty/[regsub {\.gz$} [file tail $source] {}]
      open_clock_gates $source $target
      set source $target
    }
    read_kit_liberty {*}[lrange $args 0 end-1] $source
  }
}

# Stop on a register clock pin without a clock arrival
# The unused spare flops' clock pins are tied to their own cluster's tie
# cell (specification, section Floorplan, Spare cells) and are left out, by
# count; is_tied_spare_clock comes from the flow's setup.
proc stop_on_unclocked_registers {label} {
  set registers {}
  set spares 0
  foreach pin [all_registers -clock_pins] {
    if {[is_tied_spare_clock [get_full_name $pin]]} {
      incr spares
    } else {
      lappend registers $pin
    }
  }
  set unclocked {}
  foreach pin $registers {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival in {INF -INF}} {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {[llength $unclocked]} {
    puts "FAIL [llength $unclocked] of [llength $registers] register clock pins have no clock arrival in $label, first [lindex $unclocked 0]"
    error "[llength $unclocked] register clock pins unclocked"
  }
  puts "clock gate views: all [llength $registers] register clock pins clocked in $label ($spares tied spare flop clock pins left out)"
}
