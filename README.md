# SCUTUM-ATTN

SCUTUM-ATTN is a compressed KV-cache decode attention engine, one of 64 on an
inference die. It takes one query head of 128 INT8 elements, streams that
head's compressed key and value blocks of 16 tokens past it with an online
softmax, and returns the head's 128 attention outputs in BF16. The block is
implemented flat on ASAP7 for 1,176 ps (850 MHz) at SS, with 8 lanes
(`LANES = 8`, 256 cycles a block) and eight SRAM macros.

![Routed block](runs/layout.png)

The picture is the routed block of run eco-4 (cells and signal wires,
without the supply grid), written by `make picture`, which also draws the
floorplan below with the macros named and the cells coloured by unit.

![Floorplan by unit](runs/floorplan.png)

## Status

The block is signed off: the whole `make signoff` run signoff-6 at 8 lanes
gave SIGNOFF PASS, and every own check passed. `LANES` was set to 8 from a
trial synthesis of both values (72,786 cells at 8 lanes, 89,832 at 16, runs/synth-2.rst), and the
whole pass was rebuilt at that size. The RTL is frozen again at commit
c777642, the last commit that changed `rtl/` or `sim/`; later commits
changed the testbench, the flow, the checks and the documents. The outline
is final: die 208.170 x 138.780 um (die_area_um2 28,889.8), core
206.010 x 136.620 um, from 53.98% starting utilization.

The last `make signoff` run (signoff-6, at commit dbf19b5) judged the
routed block after the ECO stage of eco-4. It gave SIGNOFF PASS (28 checks
passed, the rest not applicable), and `make signoff` ended with exit status
0. The project's own checks passed on the same database: outline, SLVT share, floorplan, scan
shift of all 16 chains, four-state reset, the global stall check, the
hand-off views, the clock tree report and the pictures. signoff-5, on the
same database, failed only on the rows that `signoff/pending` still held
for signoff-3's misses, which all pass now.

| target | specification | measured | run |
| --- | --- | --- | --- |
| setup at SS | 1,176 ps, extracted, 5% OCV, 35 ps uncertainty | +51.3 ps worst slack | signoff-6 |
| hold | met at SS and FF, 8 ps uncertainty | +8.5 ps at SS, +7.8 ps at TT, +2.0 ps at FF, both modes | signoff-6 |
| port registers | within 5% of the period (58.8 ps) of the mean clock arrival | 44.2, 33.8 and 27.0 ps at SS, TT and FF | signoff-6, `make clock-tree-report` |
| clock-pin slew | 60 ps at TT | 44.2 ps | signoff-6 |
| clock insertion and skew | none given | 343.0 ps and 73.6 ps at SS, 204.0 ps and 45.9 ps at FF | `make clock-tree-report` in signoff-6, equal to sign-off's |
| slew, capacitance, fanout | Liberty's limits | 0 pins over at SS, TT and FF (36 at FF before eco-4's repair) | signoff-6, signoff-4 |
| port buffers | a buffer at every switching port | passed, 319 input buffers kept by dont_touch | signoff-6 |
| global stall | reaches every pipeline register and clock-gate enable in the next cycle | stall-hold assertions in every stalled unit pass on all bench runs and fail on an unstalled copy; on the final netlist 9 stall registers, all 56 pipeline gate enables in their one-cycle fan-out, worst setup from them +178.7 ps at SS | `make check-lanes` in CI, `make check-stall` in signoff-6 |
| routing | M1 to M7, no marker, no open or short | passed, 431,504 um of wire | eco-4, signoff-6 |
| DRC, LVS | the kit's deck, no class beyond a stock block's | DRC passed on the 59 of 294 windows that the command sampled (28,902 markers in 17 rules that stock blocks also break, not judged); LVS passed by tracing metal to the cells' pins | signoff-6 |
| static IR drop | 3% per rail | 2.10% VDD, 2.04% VSS | signoff-6 |
| power | none given | 63.59 mW at TT on the workload run, of which 46.06 mW counted for the macros (see Open items) | signoff-6 |
| throughput | every block 128 x 16/LANES = 256 cycles when neither side stalls | `block_cycles_over` 0 over 154 measured blocks, with the R13 width pattern and the first block of every restart | signoff-6 (bench `+test=workload`) |
| bit-exact outputs | match the reference model | all 11 runs pass on the RTL and on both netlists; 5 short runs pass at 16 lanes | signoff-6 (bench, gatesim), `make check-lanes` |
| equivalence | final netlist equals synthesis and RTL | proved, except 92 of 40,841 compare points, which rest on 20,000 random cycles | signoff-6 |
| coverage | 90% of lines and branches | 99.7% lines, 99.3% branches | signoff-6 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 19 of 20 caught | signoff-6 |
| cells | about 50,000; lanes 8 to 16 after trial synthesis | 72,786 at 8 lanes, 89,832 at 16; `LANES = 8` | synth-2 |
| outline | 3:2, 54% starting utilization | 208.170 x 138.780 um die, 53.98%; 60.9% after routing | place-6, signoff-6 |
| SLVT share | at most 32% of cells | 8.2% after synthesis, 3.6% after placement | `make checks` in signoff-6 |
| scan | 16 chains, 15 core and 1 ring | all 16 flushed on the final netlist | `make check-scan` in signoff-6 |
| four-state reset | no control output unknown after reset | passed, both resets and each alone | `make check-four-state` in signoff-6 |

Flow and sign-off figures come from the build of commits a218c6f to
841db9f (runs place-6 to eco-4 in `runs/route-9.rst` and
`runs/signoff-4.rst`) and from the sign-off run signoff-6 at commit
dbf19b5. Timing rests on the SRAM macros' typical-only view, so every slack
figure through them is an estimate, and so are the power and IR-drop
figures, which rest on assumed SRAM power.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command: model tests, `signoff run ... --only lock,design,bench,coverage,mutants`, the short bench runs at 16 lanes and the stall assertions on a bad copy (`make check-lanes`), the flow through global placement, `signoff run ... --early` on the placed database and the floorplan checks |
| `make flow` | synthesis, scan flops, floorplan, power grid, placement, scan chains, clock tree, routing, the ECO stage and GDS into `build/flow`; a stage reruns only when the content of its inputs changes (`ECO_REPAIR=0` skips the routed repair) |
| `make signoff` | rebuilds the block to GDS, runs `signoff run signoff/scutum_attn.toml` and every own check, builds the hand-off views and pictures, and fails if any fails |
| `make views` | GDS, LEF, Liberty (SS, FF), netlist, SPEF, SDC and timing reports of the routed block in `build/flow/views` |
| `make picture` | the pictures `runs/layout.png` and `runs/floorplan.png` |
| `make check-scan`, `make check-four-state`, `make check-stall` | the scan shift simulation, the four-state reset check and the global stall check, each also run on a bad input that must fail |
| `make clock-tree-report` | insertion delay, skew and port-register spread of the routed, extracted tree at SS and FF (after `make views`) |
| `make checks` | outline, SLVT share and floorplan checks on the built databases |
| `make SYNTH_LANES=16 BUILD_DIR=DIR DIR/2_scan.odb` | a trial synthesis at the other `LANES` value, with its count by unit |
| `scripts/bench_lanes.sh LANES DIR "+test=..."` | the bench at either `LANES` value, with the assertions on |
| `python3 model/generate_cases.py` | rewrites the test cases in `tests/cases` |

The project needs these installed tools: the `signoff` command (the project's
sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, and OpenROAD-flow-scripts with its asap7 platform, which the
flow reads in place. Python 3 with pytest runs the model tests.

## Documents

- `doc/specification.rst`: the design, formats, arithmetic, units, pipeline,
  flow control, memories, clocks, resets and floorplan
- `doc/interface.rst`: ports, ring registers and the outcome of every transfer
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of flow runs and a record of each run that decided something

## Open items

- The count at 8 lanes, 72,786 cells, is still 46% above the requirements'
  figure of about 50,000. The units that do not scale with the lanes
  (ingress, softmax, output stage) hold about 27,800 cells, twice the plan's
  estimate for them (runs/synth-2.rst).
- Sign-off counts 46.06 mW for the eight macros: the requirements' 15 mW
  (3 mW for each 256x128 SRAM and 1.5 mW for each other), which the locked
  limits add to each macro, on top of 31.06 mW of internal power from the
  macros' own Liberty views. With the requirements' figures alone the block
  would read about 32.5 mW. The IR-drop figure includes both, so it is on the
  safe side.
- Mutant survivors 3, 27, 29 and 94 change no output for any legal input:
  3 only when the stall is high while a non-first block's odd channel waits
  in stage 4, which the stall's source (a draining head) never allows; 29 adds
  2^22 to an accumulator 128 times, which is 0 modulo 2^23; 27 and 94 only
  after a core reset shorter than four cycles, against the specified minimum
  of eight. No test catches them.
- The clock tree step repaired 8,895 hold misses with 8,399 delay cells
  (+5.4% area), where the 16-lane tree needed 408. Why the balanced tree
  leaves so many scan links short on this block was not traced.
- The ECO stage's repair of setup and hold was shown on the 16-lane block
  (eco-2, and a planted setup miss); on this block it only repaired slew
  (one buffer, eco-4). Its stops on a marker left, a locked cell moved or a
  slack made worse were not seen to fire on a bad input.
- Detailed routing joins the supply pins of the dont_touch port buffers,
  which global_connect skips; the scan stitching step that marks them does
  not, so the databases between stitching and detailed routing have 638
  open supply pins.
- DRC ran on the 59 of 294 windows that the command sampled, and
  equivalence rests on random cycles for 92 compare points (the score lanes'
  products).
- At power-up, `core_rst_n` must not be released before `ring_rst_n`, or the
  engine enable is unknown for about 12 cycles in four-state simulation
  (R16).
