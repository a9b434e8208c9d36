# SCUTUM-ATTN scan shift mode

# Clocks
# Both clocks run at 10 ns while the chains shift.
set core_period 10000
set ring_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# scan_en is high while the chains shift and falls for each capture cycle, so
# it has no case analysis here: its paths to the flops' SE pins and the clock
# gates' test enables are timed against its budget, and every flop is timed
# through both its scan and its functional input.

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they carry twice the derate.
foreach macro {fakeregfile_64x64 fakeram7_256x32 fakeram_256x128 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port budgets against the mean clock arrival
# The core ports keep their functional share of the period.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set ring_side [at_mean_arrival ring_clk]

# North: compressed KV stream
set_input_delay {*}$core_side -max [expr {0.65 * $core_period}] [get_ports {kv_valid kv_data[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {kv_valid kv_data[*]}]
set_output_delay {*}$core_side -max [expr {0.65 * $core_period}] [get_ports kv_ready]
set_output_delay {*}$core_side -min 0 [get_ports kv_ready]

# West: query words
set_input_delay {*}$core_side -max [expr {0.46 * $core_period}] [get_ports {query_valid query_data[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {query_valid query_data[*]}]
set_output_delay {*}$core_side -max [expr {0.46 * $core_period}] [get_ports query_ready]
set_output_delay {*}$core_side -min 0 [get_ports query_ready]

# East: BF16 results
set_input_delay {*}$core_side -max [expr {0.51 * $core_period}] [get_ports out_ready]
set_input_delay {*}$core_side -min 0 [get_ports out_ready]
set_output_delay {*}$core_side -max [expr {0.51 * $core_period}] [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_side -min 0 [get_ports {out_valid out_data[*]}]

# South: configuration ring
set_input_delay {*}$ring_side -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_side -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_side -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_side -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# South: scan, chain 15 in the ring domain
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports [format {scan_in[%d]} $chain]]
  lappend core_scan_out [get_ports [format {scan_out[%d]} $chain]]
}
set_input_delay {*}$core_side -max [expr {0.4 * $core_period}] $core_scan_in
set_input_delay {*}$core_side -min 0 $core_scan_in
set_output_delay {*}$core_side -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$core_side -min 0 $core_scan_out
set_input_delay {*}$ring_side -max [expr {0.4 * $ring_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$ring_side -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_side -max [expr {0.4 * $ring_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$ring_side -min 0 [get_ports {scan_out[15]}]

# Resets and crossings
# The reset pins are asynchronous, and every crossing between core_clk and
# ring_clk ends in a two-flop synchronizer. Both keep the functional bound of
# one core period, whatever the clocks' latency. The reset pins get a zero
# input delay in their own domain only so that they count as constrained.
set_input_delay {*}$core_side 0 [get_ports core_rst_n]
set_input_delay {*}$ring_side 0 [get_ports ring_rst_n]
set crossing_bound 1176
set synchronizers [get_pins -hierarchical *_sync/stage1*/D]
# Bound each path into a first synchronizer stage to one core period, in place of a clocked check
set_max_delay $crossing_bound -ignore_clock_latency -to $synchronizers
# The configuration ring's synchronizers sample the other clock at any phase, so they have no hold check.
# The reset synchronizers keep the hold check of their pin's zero input delay.
set crossings [get_pins -hierarchical u_config_ring/*_sync/stage1*/D]
set_false_path -hold -to $crossings

# Snapshot holding register
# The ring copies the holding register only after the acknowledge has passed
# its synchronizer, so the register is steady for two ring cycles by then.
set holding [get_pins -hierarchical u_config_ring/holding_*/CLK]
# Bound the qualified crossing from the holding register like a synchronizer input
set_max_delay $crossing_bound -ignore_clock_latency -from $holding -to [get_clocks ring_clk]
# The ring samples the holding register only while it is steady, so it has no hold check
set_false_path -hold -from $holding -to [get_clocks ring_clk]
