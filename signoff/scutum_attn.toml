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
