# Clock tree
source [file dirname [info script]]/setup.tcl

read_db $build/7_stitch.odb
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Estimate clock wires on M5
# The platform's clock estimate (51 ohm/um) is a lower layer's, and the tree
# is routed on M4 to M7.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder would put the eight macros on a tree of their own, clocked
# well before the registers that they talk to. Each is hung on the register
# tree once it is built, behind a buffer of its own.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk wclk rclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "core_clk"} {
      error "[$inst getName]/$pin is not on core_clk"
    }
    lappend macro_clocks $iterm
    $iterm disconnect
  }
}
puts "Took [llength $macro_clocks] SRAM clock pins off core_clk"

# Lay out the tree's first stages
# Every register then hangs below a clock gate or a register stage at the
# centroid of its registers, and the root buffer stands at the clock pin.
source [file dirname [info script]]/clock_plan.tcl
place_gates_at_centroids core_clk ICGx3_ASAP7_75t_L
add_register_stages core_clk 16 BUFx4_ASAP7_75t_L
add_root_buffer core_clk BUFx16f_ASAP7_75t_L

# Build the tree in LVT buffers
# The builder still inserts delay buffers with a derate of 0, up to three in
# series, and puts a root buffer of its own 40 um behind the one at the pin.
# Both are removed, and the balancing step below measures the branches
# instead.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -delay_buffer_derate 0 \
  -apply_ndr none \
  -repair_clock_nets
remove_delay_buffers
remove_builder_root core_clk_root

# Walk a clock through its buffers
# Each net below the port gets a role: trunk (buffers only), leaf (register
# clock pins) or gated (behind a clock gate). The tree builder's dummy loads
# are buffers with no output net.
proc clock_nets {port} {
  global block
  set roles {}
  set queue [list [list [[$block findBTerm $port] getNet] ungated]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net kind
    set buffers_only 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match clkbal_* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output $kind]
        }
        continue
      }
      set buffers_only 0
      if {[string match ICG* $master]} {
        lappend queue [list [[$inst findITerm GCLK] getNet] gated]
      } elseif {[string match SDF* $master]} {
        incr registers
      }
    }
    if {$buffers_only} {
      dict set roles $net trunk
    } elseif {$registers && $kind eq "ungated"} {
      dict set roles $net leaf
    } else {
      dict set roles $net $kind
    }
  }
  return $roles
}
set core_nets [clock_nets core_clk]
set ring_nets [clock_nets ring_clk]

# Give each SRAM a clock buffer of its own on the trunk
# The buffer is placed beside the macro's clock pins and driven from the
# input net of the nearest trunk buffer, above every clock gate and register
# stage, so that the balancing step can clock the macro ahead of the
# registers. A BUFx4 there gave the two 25 fF pins a slew of 124 ps at SS
# (cts-2), so it is a BUFx12f.
proc center_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set trunk_buffers {}
set queue [list [$block findNet core_clk_root]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]] || [string match clkstage_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend trunk_buffers [list $net {*}[center_of $inst]]
      lappend queue $output
    }
  }
}
if {![llength $trunk_buffers]} {
  error "core_clk has no trunk buffer"
}
set macro_pins {}
foreach iterm $macro_clocks {
  dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
dict for {name pins} $macro_pins {
  set macro [$block findInst $name]
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set best {}
  set best_distance inf
  foreach leaf $trunk_buffers {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  set output [odb::dbNet_create $block clknet_sram_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $output
  foreach iterm $pins {
    $iterm connect $output
  }
  set side [expr {[$macro getOrient] eq "MY" ? 3.0 : -3.0}]
  $buffer setLocation [expr {round(($x + $side) * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s: clkbuf_sram_%d on %s, %.1f um from the nearest trunk buffer" $name $index [$best getName] $best_distance]
  incr index
}

# Repair the slow clock nets and balance the branches by measurement
# Without the builder's delay buffers the branches lay 125 ps apart at SS
# (cts-14). The constraints are read again with propagated clocks, so that
# the port delays count from the registers' mean arrival. The SRAMs are
# balanced to 45 ps ahead of the target, which put them about 35 ps ahead of
# the registers' mean (cts-21). That meets most of their 50 ps hold time
# without delay cells and costs the paths into them that much setup.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source [file dirname [info script]]/clock_balance.tcl
set sram_lead 45.0
repair_clock_slew
balance_clock core_clk
set core_nets [clock_nets core_clk]

# Space the trunks
# Double spacing only. M4 and M5 accept the widths 24, 120 and 216 nm and no
# others (M6 and M7 32, 160 and 288 nm), and trunks of twice the width left
# over 3,000 rect-only markers on M4 and M5 after the router's first pass
# (route-4). The leaf nets keep the default rule, so the many short sink
# wires do not crowd the lower layers.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set trunks 0
dict for {net role} [dict merge $core_nets $ring_nets] {
  if {$role eq "trunk"} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "Non-default rule on $trunks trunk nets"

# Link the scan chains leaf by leaf
source [file dirname [info script]]/scan_order.tcl
file copy -force $reports/scan_chains_stitched.txt $reports/scan_chains.txt
order_scan_chains $reports/scan_chains.txt
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Time the built tree
estimate_parasitics -placement

# Repair setup at SS
repair_timing -setup -setup_margin 10 -repair_tns 100

# Save the tree before hold repair, for the hold report
connect_supplies
write_block $build/8_cts_tree.odb

# Repair hold at both corners, scan paths included
# scan_en is released for this step only, so the short links from one scan
# flop to the next get the hold buffers that shift mode needs. Setup is left
# to the functional constraints, where scan_en is held low. The HB delay
# cells, barred from synthesis with the other weak cells, are freed here
# because they give more delay for their area than a buffer.
unset_case_analysis [get_ports scan_en]
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
set_dont_use $delay_cells
set_case_analysis 0 [get_ports scan_en]
connect_supplies

# Legalize
detailed_placement
check_placement -verbose

write_block $build/8_cts.odb

# Report timing at both corners
estimate_parasitics -placement
report_timing_summary $reports/8_cts_timing.txt
utl::redirectFileBegin $reports/8_cts_hold.txt
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner $timing_corners {
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end -digits 1
}
report_checks -path_delay min -format full_clock_expanded -digits 1
utl::redirectFileEnd
utl::redirectFileBegin $reports/8_cts_cells.txt
report_design_area
report_cell_usage -verbose
utl::redirectFileEnd

