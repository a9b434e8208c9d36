# Synthesis
yosys -import
source $::env(FLOW_DIR)/platform.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set top scutum_attn

# Read cells and macros as black boxes
set map_libs {}
foreach vt $vt_flavours {
  lappend map_libs {*}[cell_libs $vt SS]
}
read_liberty -lib -overwrite {*}$map_libs {*}$macro_libs

# Read the RTL
set slang_args [list --threads $::env(NUM_CORES) --keep-hierarchy --top $top]
foreach master $macro_masters {
  lappend slang_args --blackboxed-module $master
}

# Set LANES for a trial synthesis; the RTL default is built otherwise
if {[info exists ::env(SYNTH_LANES)] && $::env(SYNTH_LANES) ne ""} {
  lappend slang_args -G LANES=$::env(SYNTH_LANES)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top
chformal -remove
yosys proc

# Drop the wires that only the assertions read
# A stall-hold assertion reads its stage registers through one bus, and
# that bus would otherwise lend its name to their flops.
opt_clean -purge

# Keep the registers marked keep
# Every unit holds its own stall and reset flops and every synchronizer its
# two stages. They are equal by design, and opt_merge folds equal flops unless
# the cell itself carries keep, which the frontend sets on the wire only.
setattr -set keep 1 a:keep {%ci1:+[Q]} {t:$*dff*} %i
set kept_bits 0
foreach cell [split [string trim [tee -q -s result.string select -list a:keep {t:$*dff*} %i]] "\n"] {
  set slash [string first / $cell]
  set module [string range $cell 0 [expr {$slash - 1}]]
  set name [string range $cell [expr {$slash + 1}] end]
  incr kept_bits [rtlil::get_param -uint $module $name WIDTH]
}

# Elaborate and optimize
# Booth multipliers and a Kogge-Stone carry chain replace the stock ripple
# adders, because the score lanes and the FP32 datapaths set the clock.
synth -top $top -noabc -booth -extra-map +/choices/kogge-stone.v
opt -purge

# Name every flop after the register it holds
splitnets
yosys rename -wire {t:$_*DFF*}

# Map flops to the LVT DFFHQN that has a scan twin
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex [cell_libs LVT SS] end] {*}$dont_use_args
opt
setundef -zero

# Map logic for the core clock at SS
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file
# ABC aims below the period to leave room for clock to output, setup,
# uncertainty and the wires that placement adds.
set abc_delay 900
set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
abc -D $abc_delay -constr $constraints {*}$liberty_args {*}$dont_use_args

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean

# Check that no kept flop was lost or merged
set mapped [tee -q -s result.string select -count a:keep t:DFFHQN* %i]
if {$kept_bits == 0 || ![regexp {(\d+) objects} $mapped -> kept_mapped] || $kept_mapped != $kept_bits} {
  error "kept flops: $kept_bits bits in the RTL, $mapped after mapping"
}
puts "Kept flops: $kept_mapped"

# Report and write
check -assert -mapped
foreach lib $macro_libs {
  lappend liberty_args -liberty $lib
}
tee -o $reports/synth_stat.txt stat -top $top {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
