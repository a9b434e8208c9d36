# Power grid
source [file dirname [info script]]/setup.tcl

read_db $build/3_floorplan.odb

# Connect the supply pins
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the block grid
# Rails on M1 and M2, straps on M5, M6 and M7, and the block pins on M7.
# M8 and M9 belong to the top, whose straps feed the M7 straps.
define_pdn_grid -name block -voltage_domains CORE -pins M7
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid block -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
# Cut pitch 0.34 um keeps the V6 cuts 45 nm apart, which the stock via arrays break.
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch {0.34 0.08}

# Build the SRAM grids
# The macros have their rails on M4. M5 straps cross them and join the block
# grid on M6.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Check the supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_block $build/4_pdn.odb
