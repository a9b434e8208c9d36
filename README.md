# SCUTUM-ATTN

SCUTUM-ATTN is a compressed KV-cache decode attention engine, one of 64 on an
inference die. It takes one query head of 128 INT8 elements, streams that
head's compressed key and value blocks of 16 tokens past it with an online
softmax, and returns the head's 128 attention outputs in BF16. The block is
implemented flat on ASAP7 for 1,176 ps (850 MHz) at SS, with 8 lanes
(`LANES = 8`, 256 cycles a block) and eight SRAM macros, and is handed to the
chip top as a hard partition with GDS, LEF, Liberty, netlist, SPEF, SDC and
timing reports.

![Routed block](runs/layout.png)

The routed block of run signoff-8 (cells and signal wires, without the supply
grid), written by `make picture`, which also draws the floorplan below with
the macros named and the cells coloured by unit.

![Floorplan by unit](runs/floorplan.png)

## Status

Release 1.0 is commit 9f26775 (`doc/release-1.0.rst`). Its release run
signoff-8, `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` in a clean
checkout of that commit with an empty build folder, rebuilt the block from
synthesis and gave SIGNOFF PASS (31 checks passed, the rest not applicable), with every fault and every own
check passing and its figures within the record check's tolerance of
`runs/signoff.csv`. A second `make signoff` at that commit with the build kept rebuilt
nothing before the sign-off command, both on signoff-8's build and on
signoff-7's (signoff-9, which went on to SIGNOFF PASS). `signoff/pending` is empty.

The RTL is frozen at commit c777642, the last commit that changed `rtl/` or
`sim/`. The outline is final: die 208.170 x 138.780 um (die_area_um2
28,889.8), core 206.010 x 136.620 um, from 53.98% starting utilization.

| target | specification | measured | run |
| --- | --- | --- | --- |
| setup at SS | 1,176 ps, extracted, 5% OCV, 35 ps uncertainty | +53.1 ps worst slack | signoff-8 |
| hold | met at SS, TT and FF in both modes, 8 ps uncertainty | +9.2 ps at SS, +7.7 ps at TT, +1.4 ps at FF, the same in `func` and `shift` | signoff-8 |
| port registers | within 5% of the period (58.8 ps) of the mean clock arrival | 42.4, 31.0 and 28.6 ps at SS, TT and FF | signoff-8, `make clock-tree-report` |
| clock insertion and skew | none given | `core_clk` 343.9 ps and 71.0 ps at SS, 254.5 ps and 52.6 ps at TT, 204.2 ps and 46.8 ps at FF | signoff-8, `make clock-tree-report` |
| clock-pin slew | 60 ps at TT | 39.8 ps (51.8 ps at SS, 36.2 ps at FF) | signoff-8 |
| slew, capacitance, fanout | Liberty's limits | 0 pins over at SS, TT and FF in both modes | signoff-8 |
| port buffers | a buffer at every switching port | passed, 319 input buffers kept by dont_touch, their supply pins joined where they are made | signoff-8 |
| global stall | reaches every pipeline register and clock-gate enable in the next cycle | stall-hold assertions in every stalled unit pass on all bench runs and fail on an unstalled copy; on the final netlist 9 stall registers, all 56 pipeline gate enables in their one-cycle fan-out, worst setup from them +176.6 ps at SS | `make check-lanes` in CI, `make check-stall` in signoff-8 |
| routing | M1 to M7, no marker, no open or short | passed, 461,553 um of wire, 802,930 vias, 0 router markers | signoff-8 |
| DRC, LVS | the kit's deck, no class beyond a stock block's | DRC passed on the 59 of 294 windows that the command sampled (29,471 markers in 17 rules that stock blocks also break, not judged); LVS passed by tracing metal to the cells' pins | signoff-8 |
| static IR drop | 3% per rail | 1.60% VDD (11.2 mV), 1.56% VSS | signoff-8 |
| power | none given | 48.55 mW at TT on the workload run, of which 31.07 mW in the SRAM macros (their own Liberty views), 4.47 mW clock, 1.16 mW leakage | signoff-8 |
| throughput | every block 128 x 16/LANES = 256 cycles when neither side stalls | `block_cycles_over` 0 over 154 measured blocks, with the R13 width pattern and the first block of every restart | signoff-8 (bench `+test=workload`) |
| bit-exact outputs | match the reference model | all 11 runs pass on the RTL and on both netlists; 5 short runs pass at 16 lanes | signoff-8 (bench, gatesim), `make check-lanes` |
| equivalence | final netlist equals synthesis and RTL | proved for all 13,220 registers, 76 outputs and 1,043 macro inputs with `scan_en` at 0 | signoff-8 |
| coverage | 90% of lines and branches | 99.7% lines, 99.3% branches | signoff-8 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 19 of 20 caught | signoff-8 |
| cells | about 50,000; lanes 8 to 16 after trial synthesis | 72,786 at 8 lanes after synthesis (89,832 at 16), 81,247 placed cells with fill excluded | synth-2, signoff-8 |
| die area | at most 28,890 um2 | 28,889.8 um2, 53.98% at the floorplan, 58.5% after routing | signoff-8 |
| SLVT share | at most 32% of cells | 8.2% after synthesis, 3.6% after placement | `make checks` in signoff-8 |
| scan | 16 chains, 15 core and 1 ring | all 16 flushed on the final netlist | `make check-scan` in signoff-8 |
| four-state reset | no control output unknown after reset | passed, both resets and each alone | `make check-four-state` in signoff-8 |
| hand-off views | LEF and Liberty at SS and FF match the block | the committed LEF and Liberty models equal the rebuilt ones (`rebuilt`); `make check-liberty` and `make check-lef` pass | signoff-8 |

The figures were first recorded by signoff-7 (`--record`, with the flow of
commit 75c6a74, whose stage stamps equal those of the release commit), and
signoff-8 repeated them. The stage runs are place-7, cts-12, route-11,
route-12 and eco-10 (`runs/signoff-7.rst`). Timing rests on the SRAM macros' typical-only view, so every slack
figure through them is an estimate, and so are the power and IR-drop figures.

## Hold repair and the clock tree

The clock tree step used to insert 8,399 delay cells (cts-6). The misses were
scan links: the chains had been stitched by location before the tree
existed, so most links joined flops below different clock gates, whose clock
paths part near the root and carry about 21 ps of derate at FF. The clock
tree step now links each chain again leaf net by leaf net (4,082 of 6,082
misses before, 525 of 2,181 after). In signoff-7 the clock tree step inserted
3,107 delay cells and global routing 1,645, against 8,399 and 253 in the
build of signoff-6. The final block holds 4,751 `HB` delay cells (5.8% of the
placed cells), against 11,479 (13.1%) in signoff-6. What remains is shown with
its paths in `runs/cts-7.rst`: 629 SRAM input pins with the macros' 50 ps hold
time, 319 data inputs whose minimum budget of 0 ps meets the full insertion
delay with derate, about 600 short functional paths between clock gates, and
the 15 ps margin of global routing on the scan links.

The insertion delay at SS splits into 66 ps from the port to the root buffer,
176 ps of trunk, 23 ps of clock gate, 40 ps of balance buffers and 39 ps of
leaf. The ungated registers pass six delay buffers that the tree builder puts
in front of their subtree, and the gated branches are then delayed to meet
them. Removing those buffers cut insertion by 53 ps but left 174 ps of skew
(cts-11), so the tree is kept as built, and the worst setup path still loses
84 ps to that skew (`runs/worst-paths.rst`).

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command: model tests, `signoff run ... --only lock,design,bench,coverage,mutants`, the short bench runs at 16 lanes and the stall assertions on a bad copy (`make check-lanes`), the flow through global placement, `signoff run ... --early` on the placed database and the floorplan checks |
| `make flow` | synthesis, scan flops, floorplan, power grid, placement, scan chains, clock tree, routing, the ECO stage and GDS into `build/flow`; a stage reruns only when the content of its inputs changes |
| `make signoff` | rebuilds the block to GDS and its views, runs `signoff run signoff/scutum_attn.toml` (with `SIGNOFF_FLAGS`, such as `--release` or `--record`) and every own check, and fails if any fails |
| `make views` | GDS, LEF, Liberty (SS, FF), netlist, SPEF (SS, TT, FF), SDC and timing reports of the routed block in `build/flow/views` |
| `make handoff` | copies the built LEF and Liberty views into `handoff/` |
| `make check-liberty`, `make check-lef` | the Liberty models against flat timing at SS and FF, and the LEF against the pin plan and feed points, each also on an altered copy that must fail |
| `make check-scan`, `make check-four-state`, `make check-stall` | the scan shift simulation, the four-state reset check and the global stall check, each also on a bad input that must fail |
| `make clock-tree-report` | insertion delay by stage, skew and port-register spread of the routed, extracted tree at SS, TT and FF, and a slowed copy that must fail |
| `make worst-paths` | the worst setup endpoints at SS, the worst hold path at FF in each mode and the worst port path of each edge |
| `make hold-report` | hold misses by cause before and after the clock tree step's repair, in both modes, and a run on the kit's clock gate views that must fail |
| `make check-eco` | the ECO stage on planted misses and faults, on a copy of the routed block |
| `make checks` | outline, SLVT share and floorplan checks on the built databases |
| `make picture` | the pictures `runs/layout.png` and `runs/floorplan.png` |
| `make SYNTH_LANES=16 BUILD_DIR=DIR DIR/2_scan.odb` | a trial synthesis at the other `LANES` value, with its count by unit |
| `scripts/bench_lanes.sh LANES DIR "+test=..."` | the bench at either `LANES` value, with the assertions on |
| `python3 model/generate_cases.py` | rewrites the test cases in `tests/cases` |

Every run of the flow is pinned to `NUM_CORES` threads (8 for the figures
here), since the router repeats exactly only at a fixed count. The project
needs these installed tools: the `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, and OpenROAD-flow-scripts with its asap7 platform, which the flow
reads in place. Python 3 with pytest runs the model tests.

## Documents

- `doc/specification.rst`: the design, formats, arithmetic, units, pipeline,
  flow control, memories, clocks, resets and floorplan
- `doc/interface.rst`: ports, ring registers and the outcome of every transfer
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: notes for chip integration, with the hand-off list
- `doc/release-1.0.rst`: the release note
- `handoff/`: the committed LEF and Liberty views
- `runs/`: the table of flow runs and a record of each run that decided something

## Open items

- The count at 8 lanes, 72,786 cells after synthesis (81,247 placed), is
  still 46% above the requirements' figure of about 50,000. The units that do
  not scale with the lanes (ingress, softmax, output stage) hold about 27,800
  cells, twice the plan's estimate for them (`runs/synth-2.rst`).
- Hold repair leaves 4,751 delay cells, 5.8% of the placed cells, above the
  2% aimed at. The causes are shown with their paths in `runs/cts-7.rst`.
  Clocking the SRAMs earlier (cts-10 needed 1,300 delay cells at the clock
  tree step) and a smaller global-routing hold margin where extraction agrees
  with the estimate are the next steps; neither is in the flow.
- Insertion delay (343.9 ps at SS) and register skew (71.0 ps) were broken
  down by stage but not lowered: balancing every ungated leaf did not settle
  (cts-9) and removing the builder's delay buffers left 174 ps of skew
  (cts-11).
- Hold at FF is met by 1.4 ps, on an ingress SRAM write-data pin whose clock
  arrives 32 ps after the launching register. Flat timing at the top can read
  hold inside a block a few picoseconds worse than the block alone.
- The Liberty models have one clock-to-output arc per edge, so a hold check
  at the top on the block's outputs is optimistic by up to 31.2 ps at SS and
  15.3 ps at FF. Their setup and hold values are written from the same flat
  figures that `make check-liberty` compares, so only the clock-to-output
  arcs are compared independently.
- The ECO stage stops when the worst slack, the TNS or the number of failing
  endpoints gets worse in repair, for setup and hold at SS and FF and for
  hold with `scan_en` free (`runs/eco-11.rst`). Its 0.5 ps tolerance on the worst slack is close to
  the 0.34 ps that an untouched path lost between extractions in eco-11, so
  a larger repair could be stopped by extraction alone. The TNS rule and a
  met slack that falls were not seen to stop the stage on their own. A Vt
  swap counts as no change of wiring, yet eco-9's 258 swaps started the
  router at 1,502 markers (1,572 in eco-15); the cause was not traced.
- DRC ran on the 59 of 294 windows that the command sampled, and
  equivalence was proved with `scan_en` at 0 only.
- Mutant survivors 3, 27, 29 and 94 change no output for any legal input:
  3 only when the stall is high while a non-first block's odd channel waits
  in stage 4, which the stall's source (a draining head) never allows; 29 adds
  2^22 to an accumulator 128 times, which is 0 modulo 2^23; 27 and 94 only
  after a core reset shorter than four cycles, against the specified minimum
  of eight. No test catches them.
- At power-up, `core_rst_n` must not be released before `ring_rst_n`, or the
  engine enable is unknown for about 12 cycles in four-state simulation
  (R16).
- The SRAM macros have a typical view only, so every figure through them is
  an estimate.
