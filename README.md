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

The routed block of release 1.2 (the ECO block of run signoff-12; cells and
signal wires, without the supply grid), written by `make picture` on the ECO
block, which also draws the floorplan below with the macros named and the
cells coloured by unit.

![Floorplan by unit](runs/floorplan.png)

## Status

Release 1.2's function is now part of the sources: the patches that release
1.2 applied to a copy of the RTL, testbench and four-state check are folded
into `rtl/`, `tb/`, `design.json` and `scripts/`, and the testbench with the
`reset_order` run is the locked one. This tree builds one block, the base
of release 2.0, from synthesis in `build/flow`; it is judged by
`signoff/scutum_attn.toml`. Until that block is built and signed off, the
figures below are release 1.2's (run signoff-12 on its ECO block), and its
LEF and Liberty views stay in `handoff/release-1.2/`.

Older releases build at their own commits, by checking out the commit and
running `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` with an empty
build folder: release 1.2 at 8934750 (statement; release commit 88750ec,
run signoff-13), release 1.1 at d8185fd (run signoff-11) and release 1.0 at
9f26775 (run signoff-8). At those commits the sign-off command's `lock`
check now fails, since their testbench is release 1.1's and the locked one
is release 1.2's; every other check is unchanged there.

The RTL is frozen at the folded RTL (finding R16, release 1.2), and the
testbench and its vectors are locked as released. The outline
is final: die 208.170 x 138.780 um (die_area_um2 28,889.8), core 206.010 x
136.620 um, from 53.98% starting utilization.

| target | specification | measured | run |
| --- | --- | --- | --- |
| setup at SS | 1,176 ps, extracted, 5% OCV, 35 ps uncertainty | +88.9 ps worst slack (release 1.1: +88.9) | signoff-12 |
| hold | met at SS, TT and FF in both modes, 8 ps uncertainty | +6.0 ps at SS, +5.3 ps at TT, +1.15 ps at FF, the same in `func` and `shift` (release 1.1: +5.3, +5.4, +1.15) | signoff-12 |
| clock insertion | at most 300 ps at SS | `core_clk` 278.6 ps at SS, 213.0 ps at TT, 176.4 ps at FF (release 1.1: 278.5, 213.0, 176.4) | signoff-12, `make clock-tree-report` on the ECO block |
| register skew | at most 45 ps at SS | 45.6 ps at SS (missed by 0.6 ps), 34.1 ps at TT, 28.7 ps at FF (release 1.1: 45.6, 34.1, 28.6) | signoff-12, `make clock-tree-report` on the ECO block |
| port registers | within 5% of the period (58.8 ps) of the mean clock arrival | 13.6, 9.5 and 11.2 ps at SS, TT and FF | signoff-12 |
| balance cells in series | at most 2 anywhere in the tree | 2; the ECO adds no clock cell | signoff-10, `frozen` in signoff-12 |
| clock-pin slew | 60 ps at TT | 40.0 ps | signoff-12 |
| hold delay cells | at most 2,000 `HB` cells | 1,386, of which 46 are balance cells in the clock tree; the ECO adds none | signoff-10, signoff-12 |
| power | clock below 4.47 mW and total at most 48.55 mW at TT | clock 4.78 mW and total 48.66 mW (both missed, as in release 1.1), of which 31.07 mW in the SRAM macros (their own Liberty views) and 1.16 mW leakage | signoff-12 |
| slew, capacitance, fanout | Liberty's limits | 0 pins over at SS, TT and FF in both modes | signoff-12 |
| port buffers | a buffer at every switching port | passed | signoff-12 |
| global stall | reaches every pipeline register and clock-gate enable in the next cycle | stall-hold assertions pass on all bench runs and fail on an unstalled copy; on the ECO's netlist 9 stall registers, all 56 pipeline gate enables in their one-cycle fan-out, worst setup from them +218.7 ps at SS | `make check-lanes` in CI, `make check-stall` in signoff-12 |
| routing | M1 to M7, no marker, no open or short | passed, 445,866 um of wire, 784,624 vias, 0 router markers | signoff-12 |
| DRC, LVS | the kit's deck, no class beyond a stock block's | DRC passed on the 59 of 294 windows that the command sampled (29,331 markers in 17 rules that stock blocks also break, not judged); LVS passed by tracing metal to the cells' pins | signoff-12 |
| static IR drop | 3% per rail | 1.61% VDD (11.3 mV), 1.56% VSS | signoff-12 |
| throughput | every block 128 x 16/LANES = 256 cycles when neither side stalls | `block_cycles_over` 0 over 154 measured blocks | signoff-12 (bench `+test=workload`) |
| bit-exact outputs | match the reference model | all 12 runs of the patched bench pass on the patched RTL and on both netlists; the 11 runs of release 1.1's bench give the same output line for line (Verilator's own report lines aside) on release 1.1's and the patched RTL | signoff-12 (bench, gatesim), `make check-bench-same` |
| equivalence | final netlist equals synthesis and RTL | `equiv`: every register, output and macro input of the ECO's netlist proved equal to the patched netlist. `rtl`: proved equal to the patched RTL but for 90 of 40,846 compare points (product bits of the score lanes), which rest on random runs with 0 differences, as the command notes. Both with `scan_en` at 0 only | signoff-12 |
| coverage | 90% of lines and branches | 99.7% lines, 99.3% branches | signoff-12 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 19 of 20 caught | signoff-12 |
| cells | about 50,000; lanes 8 to 16 after trial synthesis | 72,794 at 8 lanes after synthesis of the patched RTL (89,832 at 16 for release 1.1), 77,877 placed cells with fill excluded | synth-2, signoff-12 |
| die area | at most 28,890 um2 | 28,889.8 um2, 53.98% at the floorplan, 57.3% after routing | signoff-12 |
| SLVT share | at most 32% of cells | 8.2% after synthesis of release 1.1; the ECO's 7 cells are LVT | `make checks` in signoff-10 |
| scan | 16 chains, 15 core and 1 ring | all 16 flushed on the ECO's netlist, chain 9 with the two new flops (876) | `make check-scan` on the ECO block |
| four-state reset | no control output unknown after reset | ring-first order passes on release 1.1's RTL; core-first order fails on release 1.1's RTL and final netlist (`kv_ready is x`) and passes on the patched RTL, from an unknown and a random start, and on the ECO's netlist | `make check-four-state`, `make check-four-state-eco` on the ECO block |
| hand-off views | LEF, and early and late Liberty at SS and FF, match the block | the committed views in `handoff/` equal the ECO block's rebuilt ones (`rebuilt`, 5 of 5); `make check-liberty` and `make check-lef` pass on them; the LEF is unchanged from release 1.1 | signoff-12 |
| the ECO's own targets | cells added no more than the changed cones (7); no start cell moved or removed, fill aside; nets rerouted no more than the changed nets, with every other one traced (18) | 7 cells added on 38 fill cells, 0 moved, 0 removed, 18 nets rerouted (13 changed, 1 taken up for pin access, 4 neighbours over the new flops); the ECO block from synthesis to GDS in 22 min, against 66 min for release 1.1's flow (signoff-11) | signoff-12 (`frozen`, `goals`), `runs/eco-r16.rst` |

The stage runs of release 1.1's block are cts-22, route-13, route-14 and
eco-17 (`runs/cts-13.rst`, `runs/table.rst`), and the ECO is round eco-r16-4
(`runs/eco-r16.rst`). Timing rests on the SRAM macros' typical-only view, so
every slack figure through them is an estimate, and so are the power and
IR-drop figures.

## The clock tree and hold repair

The `core_clk` tree is planned in the specification (section Clocks, resets
and crossings, Clock tree). Every register hangs below one branch point: one
of the 95 clock gates, moved to its registers' centroid and sized to
`ICGx3`, or one of 16 `BUFx4` register stages that group the 1,222 ungated
registers. The root buffer stands at the pin, the builder's delay buffers
and second root buffer are removed, and a balancing step measures the
branches, moves the latest up the trunk and delays the early ones by at most
two balance cells. The SRAMs are clocked about 35 ps ahead of the registers,
and the branch of the KV input registers 20 ps ahead. At SS the insertion
splits into 29.9 ps from the port to the root buffer's output, 152.1 ps of
trunk, 27.3 ps of clock gate, 32.1 ps of balance cells and 37.1 ps of leaf.
`runs/cts-13.rst` records every attempt, cts-13 to cts-22, the failed ones
too.

Hold repair now leaves 1,386 `HB` cells against 4,751. Before the clock tree
step's repair, at FF in `func`, 577 endpoints missed against 2,181 (`make
hold-report`): the SRAM lead took the SRAM input misses from 629 to 181, the
scan chains, now linked leaf by leaf within each branch point, took the scan
links from 591 to 56, and the balanced tree took the data paths from 642 to
46. Global routing repairs hold to 8 ps, the 99th percentile of its optimism
against extraction at FF near the margin (`runs/route-estimate.rst`, `make
hold-estimate`), in place of 15 ps, and inserted 511 delay cells against
1,645. The ECO stage found nothing to repair.

## The reset order ECO

The patched RTL adds a two-flip-flop synchronizer of `ring_rst_n` in the
core and a select that uses the reset value of `CONTROL` while that pin is
low (specification, Clocks, resets and crossings). Synthesis keeps the
hierarchy, so the patched netlist differs from release 1.1's only in
`u_config_ring`. `eco/cone.py` compares the connections of both netlists and
finds 7 new cells (the buffer that drives only a kept wire is swept) and 4
pins of start cells that move to the select. `eco/eco.tcl` copies them into
release 1.1's final database with every start cell locked: each new cell is
placed on a run of fill cells of exactly its width near the cells it
connects to, the two flops side by side on the core clock leaf nearest to
them, ahead of every clock gate, and linked into the scan chain between the
nearest two flops of their branch point; `engine_enable` and `status_clear`
keep their wires and get the select as driver. Detailed routing then routes
the 13 changed nets, and the wires that it only rewrote are given back from
the start database. A database is saved after each step (`1_insert`,
`2_place`, `3_route`, `6_final`). `runs/eco-r16.rst` records the four rounds,
the failed ones too.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command: model tests, `signoff run ... --only lock,design,bench,coverage,mutants`, the short bench runs at 16 lanes and the stall assertions on a bad copy (`make check-lanes`), the flow through global placement, `signoff run ... --early` on the placed database, the floorplan checks and `make check-spares` on the placed block |
| `make flow` | synthesis, scan flops, floorplan, power grid, spare cells, placement, scan chains, clock tree, routing, the timing ECO stage and GDS of the block into `build/flow`; a stage reruns only when the content of its inputs changes |
| `make signoff` | builds the block to GDS, writes its views, runs `signoff run signoff/scutum_attn.toml` and then every own check (`make own-checks`), and fails at the end if any of them failed; `SIGNOFF_FLAGS` (such as `--release` or `--record`) goes to the sign-off command |
| `make views` | GDS, LEF, early and late Liberty (SS, FF), netlist, SPEF (SS, TT, FF), SDC and timing reports of the routed block in `build/flow/views` |
| `make handoff` | copies the built LEF and Liberty views and the list of spare cells into `handoff/` |
| `make check-liberty`, `make check-lef` | the early and late Liberty models against flat minimum and maximum timing at SS and FF, and the LEF against the pin plan and feed points, each also on an altered copy that must fail |
| `make check-scan`, `make check-four-state`, `make check-stall` | the scan shift simulation, the four-state reset check (both release orders, on the RTL from an unknown and a random start and on the final netlist) and the global stall check, each also on a bad input that must fail |
| `make check-spares` | the spare cells of the placed block (`SPARES_ODB`, by default `6_place.odb`) against their plan: content by class, fixed places, tied inputs, open outputs, keep-outs, share and the distance rule over every row site, then two copies, without cluster 40 and with a moved cell, that must fail; `make check-spares-final` runs it on the routed block |
| `make cell-report` | cells and utilization of the routed block with and without the spare cells |
| `python3 flow/spare_plan.py` | rewrites `flow/spare_plan.json`, the spare cells' content, tie states and distance rule, from the kit's Liberty views and the placed netlist's cell types |
| `make clock-tree-report` | insertion delay by stage, skew and port-register spread of the routed, extracted tree at SS, TT and FF, and a slowed copy that must fail |
| `make worst-paths` | the worst setup endpoints at SS, the worst hold path at FF in each mode and the worst port path of each edge |
| `make hold-report` | hold misses by cause before and after the clock tree step's repair, in both modes, and a run on the kit's clock gate views that must fail |
| `make hold-estimate` | hold slack by endpoint at the global routes against extraction, by class, and a copy with an unreadable line that must fail |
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
- `doc/release-1.0.rst`, `doc/release-1.1.rst`, `doc/release-1.2.rst`: the
  release notes
- `handoff/release-1.2/` and `handoff/release-1.1/`: the committed LEF and
  Liberty views of those releases
- `runs/`: the table of flow runs and a record of each run that decided something

## Open items

- Register skew at SS is 45.6 ps on the extracted block, 0.6 ps over the 45
  ps target. The balancing step brings the branch means within about 8 ps of
  its target, and the spread inside the widest branches (up to 16 ps, the
  clock gates whose registers span 100 um, at the clock tree step) makes up the rest. Three
  balancing schemes were tried (cts-14, cts-15 to cts-19, cts-20 to cts-22 in
  `runs/cts-13.rst`); 45.6 ps is the best.
- Clock power at TT is 4.78 mW against the 4.47 mW of release 1.0 and the
  target below it, and total power 48.66 mW against 48.55 mW. The new tree's
  clock nets are driven by more large buffers (669 `BUFx16f` and 170
  `BUFx12f` against 610 and 132). Three variants of the clock tree step
  (cts-23 to cts-25 in `runs/cts-13.rst`) were judged by a power proxy at the
  clock tree step: the one that read below release 1.0's tree broke the
  insertion and skew targets, and the best other one is estimated at about
  4.49 mW. None is in the flow.
- The count at 8 lanes, 72,786 cells after synthesis (77,870 placed), is
  still 46% above the requirements' figure of about 50,000. The units that do
  not scale with the lanes (ingress, softmax, output stage) hold about 27,800
  cells, twice the plan's estimate for them (`runs/synth-2.rst`).
- Hold at FF is met by 1.15 ps, on a scan link between two clock gates'
  subtrees. Flat timing at the top can read hold inside a block a few
  picoseconds worse than the block alone.
- The early Liberty models are compared with flat timing at one load (5 fF),
  and their transitions are not compared.
- The ECO stage's 0.5 ps tolerance lies 0.16 ps above the largest drift seen
  between extraction before and after a small repair, and its TNS rule has
  not been seen stopping the stage on its own. A Vt swap counts as no change
  of wiring, yet eco-9's 258 swaps started the router at 1,502 markers; the
  cause was not traced. The DRT-1231 retry of the ECO stage was not needed
  in signoff-10, whose ECO stage repaired nothing, so it has not run.
- The balancing step does not settle to zero changes; its last pass in
  cts-22 still changed branches within a few picoseconds of the target.
- DRC ran on the 59 of 294 windows that the command sampled, and
  equivalence was proved with `scan_en` at 0 only.
- Mutant survivors 3, 27, 29 and 94 change no output for any legal input:
  3 only when the stall is high while a non-first block's odd channel waits
  in stage 4, which the stall's source (a draining head) never allows; 29 adds
  2^22 to an accumulator 128 times, which is 0 modulo 2^23; 27 and 94 only
  after a core reset shorter than four cycles, against the specified minimum
  of eight. No test catches them.
- Both resets must still be low at power-up before `core_rst_n` is
  released: a `ring_rst_n` first asserted after the core has left reset
  leaves `kv_ready` and `query_ready` unknown until it falls (R18), since
  nothing in the core can know `CONTROL` before the ring has been reset.
- The detailed router stops with DRT-1231 on a pin of `net20240`, a scan
  enable net far from the ECO, on every run from release 1.1's block, even
  with nothing changed; the ECO takes that net's wire off and routes again.
  Why the router finds no access point there was not traced.
- The detailed router rewrites the wire of every net with a non-default rule
  without their taper; the ECO gives those wires back from the start
  database when their paths are unchanged. The target of nets rerouted (18)
  was set after the rounds that measured it, not before the first.
- The `reset_order` bench run fails on release 1.1's RTL and on four
  mutants of the patched RTL, but each of them fails before its phase sweep
  of the ring reset, so the sweep has not been shown to catch a fault on its
  own. The four-state check's random start does not catch a missing reset
  (the output FIFO count empties before the reset); its unknown start does.
  The four-state check's netlist mode does not check `scan_out`.
- The SRAM macros have a typical view only, so every figure through them is
  an estimate.
