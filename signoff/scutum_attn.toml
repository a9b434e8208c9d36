include = ["signoff/scutum_attn.limits.toml", "signoff/scutum_attn.power.toml"]
design = "design.json"

# The flow's build folder; -D flow=FOLDER judges another run of the flow.
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[[retimed]]
registers = ["u_query_store.slot_state*", "u_query_store.announce_read_pointer*", "*.stage2_exponent_field*", "u_softmax.u_exp2.drop_low_2*"]
reason = "Yosys re-encodes the query slot states and the announce pointer, and merges exponent bits that equal other registers, so these have no partner by name; what they feed is compared over random runs"

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n"]
to = ["u_config_ring.u_ring_reset_core_sync.stage1"]
reason = "the ring reset pin, into a two-flip-flop synchronizer in the core, whose output selects the reset value of CONTROL while the ring is in reset"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-flip-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.control", "u_config_ring.snapshot_request"]
reason = "ring CONTROL bits and the snapshot request toggle, each into a two-flip-flop synchronizer in the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.acknowledge"]
reason = "the snapshot acknowledge toggle, into a two-flip-flop synchronizer in the ring"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.holding_*"]
gated_by = ["u_config_ring.u_acknowledge_sync.stage2"]
reason = "the holding register changes only with the acknowledge toggle, and the ring copies it after the acknowledge has passed its synchronizer"

# Own checks, each on the bad input that its make target also runs
[[fault]]
name = "slvt_heavy_netlist"
build = "cp tests/cases/slvt_heavy.v $flow/1_synth.v"
command = "python3 scripts/check_vt_share.py $flow/1_synth.v"
says = "FAIL SLVT"
needs = ["$flow/1_synth.v"]

# The outline check reads the floorplan stage, so the damaged placed block
# is written in its place.
[[fault]]
name = "stretched_outline"
build = "ODB=$flow/6_place.odb BAD=$flow/3_floorplan.odb QT_QPA_PLATFORM=offscreen timeout 600 openroad -exit -no_init -threads 1 tests/cases/bad_floorplan.tcl"
command = "ODB=$flow/3_floorplan.odb QT_QPA_PLATFORM=offscreen timeout 600 openroad -exit -no_init -threads 1 scripts/check_outline.tcl"
says = "FAIL outline"
needs = ["$flow/3_floorplan.odb", "$flow/6_place.odb"]

[[fault]]
name = "bad_floorplan"
build = "ODB=$flow/6_place.odb BAD=$flow/6_place.odb QT_QPA_PLATFORM=offscreen timeout 600 openroad -exit -no_init -threads 1 tests/cases/bad_floorplan.tcl"
command = "ODB=$flow/6_place.odb QT_QPA_PLATFORM=offscreen timeout 600 openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl"
says = "FAIL pin sides"
needs = ["$flow/6_place.odb"]

[[fault]]
name = "swapped_scan_inputs"
build = "python3 tests/cases/scan_swap.py $flow/6_final.v $flow/reports/scan_chains.txt $flow/6_final.v 3 200 700"
command = "python3 scripts/scan_shift.py --netlist $flow/6_final.v --chains $flow/reports/scan_chains.txt --work build/checks/scan_shift --threads 1"
says = "FAIL: chain 3, shift"
needs = ["$flow/6_final.v", "$flow/reports/scan_chains.txt"]

[[fault]]
name = "fifo_count_without_reset"
build = '''sed -i "s/      count <= 4'd0;/      count <= count;/" rtl/output_fifo.sv && grep -q "count <= count;" rtl/output_fifo.sv'''
command = "scripts/four_state.sh rtl build/checks/four_state/rtl reset_a"
says = "out_valid is x"

[[fault]]
name = "control_select_without_ring_reset"
build = "sed -i 's/assign control = ring_running ? control_sync : 2.b01;/assign control = control_sync;/' rtl/lib/control_select.sv && grep -q 'assign control = control_sync;' rtl/lib/control_select.sv"
command = "ORDER=core_first scripts/four_state.sh rtl build/checks/four_state/fault reset_a"
says = "kv_ready is x"

[[fault]]
name = "product_gate_enable_tied"
build = "ODB=$flow/6_final.odb BAD=$flow/6_final.odb QT_QPA_PLATFORM=offscreen timeout 600 openroad -exit -no_init -threads 1 tests/cases/bad_stall.tcl"
command = "ODB=$flow/6_final.odb NUM_CORES=1 QT_QPA_PLATFORM=offscreen timeout 900 openroad -exit -no_init -threads 1 scripts/check_stall.tcl"
says = "FAIL gate u_score_array/u_product_gate/u_icg"
needs = ["$flow/6_final.odb", "$flow/6_final_SS.spef", "$flow/6_final.spef", "$flow/10_route.spef"]

[[fault]]
name = "slow_port_register_clock"
build = "python3 tests/cases/bad_clock_spef.py $flow/views/scutum_attn_SS.spef $flow/views/scutum_attn_SS.spef 'u_kv_ingress/input_data[9]' 200"
command = "CORNERS=SS ODB=$flow/6_final.odb BUILD_DIR=$flow/checks/clock NUM_CORES=1 QT_QPA_PLATFORM=offscreen timeout 900 openroad -exit -no_init -threads 1 scripts/clock_tree_report.tcl"
says = "FAIL port registers of core_clk"
needs = ["$flow/6_final.odb", "$flow/views/scutum_attn_SS.spef"]

[[fault]]
name = "altered_liberty_arc"
build = "python3 tests/cases/bad_liberty.py $flow/views/scutum_attn_SS_late.lib $flow/views/scutum_attn_SS_late.lib kv_valid setup_rising rise 40"
command = "python3 scripts/liberty_model.py check $flow/views/scutum_attn_SS_late.lib $flow/views/work/ports_SS.json --model late"
says = "FAIL kv_valid setup core_clk"
needs = ["$flow/views/scutum_attn_SS_late.lib", "$flow/views/work/ports_SS.json"]

[[fault]]
name = "altered_early_liberty_arc"
build = "python3 tests/cases/bad_liberty.py $flow/views/scutum_attn_SS_early.lib $flow/views/scutum_attn_SS_early.lib out_valid rising_edge rise 30"
command = "python3 scripts/liberty_model.py check $flow/views/scutum_attn_SS_early.lib $flow/views/work/ports_SS.json --model early"
says = "FAIL out_valid clock-to-output core_clk"
needs = ["$flow/views/scutum_attn_SS_early.lib", "$flow/views/work/ports_SS.json"]

[[fault]]
name = "moved_lef_pin"
build = "python3 tests/cases/bad_lef.py $flow/views/scutum_attn.lef $flow/views/scutum_attn.lef out_valid west"
command = "python3 scripts/check_lef.py $flow/views/scutum_attn.lef signoff/scutum_attn.power.toml"
says = "FAIL pin out_valid"
needs = ["$flow/views/scutum_attn.lef"]

# Hand-off views
[[rebuilt]]
committed = "handoff/scutum_attn.lef"
built = "$flow/views/scutum_attn.lef"

[[rebuilt]]
committed = "handoff/scutum_attn_*_early.lib"
built = "$flow/views/scutum_attn_*_early.lib"

[[rebuilt]]
committed = "handoff/scutum_attn_*_late.lib"
built = "$flow/views/scutum_attn_*_late.lib"

[[rebuilt]]
committed = "handoff/scutum_attn_spares.tsv"
built = "$flow/reports/spare_plan.tsv"
