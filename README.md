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

The routed block of release 2.1 (run signoff-17; cells and signal wires,
without the supply grid), written by `make picture`, which also draws the
floorplan below with the macros named, the cells coloured by unit and the
spare cell clusters in black.

![Floorplan by unit](runs/floorplan.png)

## Status

Release 2.1 (`doc/release-2.1.rst`) is release 2.0's block laid out again
with `scan_en` timed in the mode `shift` (finding R31 of the design review).
Release 2.0 timed `scan_en` in no mode: the `shift` constraints held it at 1,
the global routing and ECO stages repaired hold with a false path from it,
and the Liberty models gave it no arc. Now `constraints/shift.sdc` leaves it
free, the flow repairs hold on its paths with the rest, and the Liberty
models carry its setup and hold arcs. The RTL, the synthesis, the floorplan,
the spare cells, the outline, the pins and the LEF are release 2.0's. The
RTL is frozen at the folded RTL of release 2.0 (finding R16, release 1.2).
`make` builds the block in `build/flow`, and `signoff/scutum_attn.toml`
judges it.

The figures below come from run signoff-17 at commit 481ce0c: the sign-off
command with `--record` on the block that `make views` built in
`build/flow` (the ECO stage at the commit's `flow/eco.tcl`, the rest of the
flow at b063071, with the same inputs), which gave SIGNOFF PASS (30 checks
passed; frozen, antenna, levels and record not applicable; faults 11 of 11,
rebuilt 6 of 6), and `make own-checks` on that block, all passing.
Release 2.1 is commit 481ce0c. Its release run, signoff-18, `make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--release` in a clean checkout of that commit
with an empty build folder, rebuilt the block from synthesis in 130 minutes
(its DEF and netlist equal to signoff-17's) and gave SIGNOFF PASS (30 checks
passed; record 23 of 23, faults 11 of 11, rebuilt 6 of 6; `lock` not
applicable, because that checkout stood outside the folder that holds the
locked files, where signoff-17 passed it), with every own check passing and
no committed file changed, the pictures included. Later commits change
documents only. CI passed on clean clones of b063071 and 481ce0c.
The three targets that release 2.0 missed stay missed (see Open items):
register skew at SS (57.5 ps against release 1.2's 45.6 ps), clock power
(4.86 mW against 4.78 mW) and total power (48.82 mW against 48.66 mW plus
the spares' 0.001 mW). `signoff/pending` is empty.

Older releases build at their own commits, by checking out the commit and
running `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` with an empty
build folder: release 2.0 at a5a08a6 (statement; release commit 834136d,
run signoff-16), release 1.2 at 8934750 (statement; release commit
88750ec, run signoff-13), release 1.1 at d8185fd (run signoff-11) and
release 1.0 at 9f26775 (run signoff-8). At the commits of releases 1.0 to
1.2 the sign-off command's `lock` check now fails, since their testbench is release
1.1's and the locked one is release 1.2's; every other check is unchanged
there. Release 2.0's LEF, Liberty views and spare list are kept in
`handoff/release-2.0/`, release 1.2's views in `handoff/release-1.2/` and
release 1.1's in `handoff/release-1.1/`.

The outline is final: die 208.170 x 138.780 um (die_area_um2 28,889.8), core
206.010 x 136.620 um, from 53.98% starting utilization without the spares
and 54.71% with them.

| target | specification | measured (release 2.0 in brackets) | run |
| --- | --- | --- | --- |
| setup at SS | 1,176 ps, extracted, 5% OCV, 35 ps uncertainty; since release 2.0: not below +78.9 ps | +85.7 ps worst slack in `func` (+91.4); the routed block read +62.4 ps before the ECO stage's setup repair, which resized 9 cells; +666.6 ps in `shift`, on the `core_rst_n` bound of 1,176 ps | signoff-17 |
| hold | met at SS, TT and FF in both modes, 8 ps uncertainty | +13.3 ps at SS, +9.0 ps at TT, +2.0 ps at FF, the same in `func` and `shift` (+13.6, +9.3, +3.3) | signoff-17 |
| `scan_en` | budget of 0 to 40% of the period (4 ns in `shift`), setup and hold at SS and FF | timed in `shift` to 13,317 endpoints: worst setup +3,967.8 ps at SS and +4,735.8 ps at FF, worst hold +51.4 ps at SS and +13.4 ps at FF, none failing (not timed) | signoff-17, `make worst-paths` |
| clock insertion | at most 300 ps at SS | `core_clk` 274.1 ps at SS, 208.4 ps at TT, 171.9 ps at FF (273.9, 208.2, 171.7) | signoff-17, `make clock-tree-report` |
| register skew | at most 45 ps at SS; since release 2.0: no worse than 45.6 ps | 57.5 ps at SS (missed), 41.8 ps at TT, 33.7 ps at FF (56.7, 41.1, 33.2) | signoff-17, `make clock-tree-report` |
| port registers | within 5% of the period (58.8 ps in `func`) of the mean clock arrival | the 400 port registers of `func` within 20.8, 12.6 and 11.1 ps at SS, TT and FF (20.7, 12.4, 10.9); in `shift`, where `scan_en` reaches every register, all 13,113 `core_clk` registers within 29.3 ps at SS against 500 ps | signoff-17, `make clock-tree-report` |
| balance cells in series | at most 2 anywhere in the tree | 2 | `make clock-tree-report` in signoff-17 |
| clock-pin slew | 60 ps at TT | 39.3 ps (40.0) | signoff-17 |
| hold delay cells | at most 2,000 `HB` cells | 1,471, of which 37 are balance cells in the clock tree (1,470) | signoff-17 netlist |
| power | clock below 4.47 mW and total at most 48.55 mW at TT; since release 2.0: clock at most 4.78 mW, total at most 48.66 mW plus the spares' leakage (0.001 mW) | clock 4.86 mW and total 48.82 mW (both missed; 4.86 and 48.81), of which 31.07 mW in the SRAM macros (their own Liberty views) and 1.17 mW leakage | signoff-17 |
| slew, capacitance, fanout | Liberty's limits | 0 pins over at SS, TT and FF in both modes | signoff-17 |
| port buffers | a buffer at every switching port | passed | signoff-17 |
| global stall | reaches every pipeline register and clock-gate enable in the next cycle | stall-hold assertions pass on all bench runs and fail on an unstalled copy; on the final netlist 9 stall registers, all 56 pipeline gate enables in their one-cycle fan-out, worst setup from them +227.9 ps at SS | `make check-lanes` in CI, `make check-stall` in signoff-17 |
| routing | M1 to M7, no marker, no open or short; since release 2.0: wire within 3% of 445,866 um | passed, 452,797 um of wire (+1.6%), 795,949 vias, 0 router markers | signoff-17 |
| DRC, LVS | the kit's deck, no class beyond a stock block's | DRC passed on the 59 of 294 windows that the command sampled (28,964 markers in 16 rules that stock blocks also break, not judged); LVS passed by tracing metal to the cells' pins | signoff-17 |
| static IR drop | 3% per rail | 1.61% VDD (11.3 mV), 1.56% VSS (1.61%, 1.56%) | signoff-17 |
| throughput | every block 128 x 16/LANES = 256 cycles when neither side stalls | `block_cycles_over` 0 over 154 measured blocks | signoff-17 (bench `+test=workload`) |
| bit-exact outputs | match the reference model | all 12 bench runs pass on the RTL and on both netlists (gatesim 24 of 24) | signoff-17 |
| equivalence | final netlist equals synthesis and RTL | `equiv`: all 13,222 registers, 76 outputs and 1,043 macro inputs proved equal to synthesis. `rtl`: proved equal to the RTL but for 91 of 40,846 compare points (product bits of the score lanes), which rest on random runs with 0 differences. Both with `scan_en` at 0 only | signoff-17 |
| coverage | 90% of lines and branches | 99.7% lines, 99.3% branches | signoff-17 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 19 of 20 caught | signoff-17 |
| cells | about 50,000; lanes 8 to 16 after trial synthesis | 72,794 at 8 lanes after synthesis; 78,035 placed logic cells without the spares and 79,548 with them (taps and fill aside; release 2.0: 78,028) | synth-2, signoff-17 (`make cell-report`) |
| die area | at most 28,890 um2 | 28,889.8 um2; utilization with taps 53.98% at the floorplan and 57.38% after routing without the spares, 54.71% and 58.11% with them (58.10% after routing) | signoff-17 (`make cell-report`) |
| SLVT share | at most 32% of cells | 8.2% after synthesis, 3.5% after placement | `make checks` in signoff-17 |
| scan | 16 chains, 15 core and 1 ring | all 16 flushed on the final netlist; the 178 spare flip-flops are on no chain | `make check-scan` in signoff-17 |
| four-state reset | no control output unknown after reset | both release orders pass on the RTL, from an unknown and a random start, and on the final netlist; a copy without the FIFO count reset and a copy without the `CONTROL` select fail | `make check-four-state` in signoff-17 |
| hand-off views | LEF, and early and late Liberty at SS and FF, match the block | the committed views and spare list in `handoff/` equal the rebuilt ones (`rebuilt`, 6 of 6); `make check-liberty` and `make check-lef` pass on them, and the models now carry `scan_en`'s arcs; the LEF is identical to release 2.0's | signoff-17 |
| spare cells | clusters of the plan, 1% to 2% of the standard-cell area, every row site within the distance rule | 89 clusters of 17 cells (1,513 cells, 205.0 um2): 1.90% of the logic area at the floorplan, 1.76% after routing; worst row site 18.9 um from a cluster against the rule of 21 um; all fixed at their planned places, inputs tied, outputs open | `make check-spares` in CI, `make check-spares-final` in signoff-17 |

The stage runs of release 2.1 are recorded in `runs/scan-en-1.rst`, those
of release 2.0 in `runs/spares-1.rst`, and all of them in `runs/table.rst`.
Timing rests on the SRAM macros' typical-only view, so every slack figure
through them is an estimate, and so are the power and IR-drop figures. The
flow from synthesis to GDS took 74 min in release 2.1's release run
signoff-18 on eight threads, with the ECO stage's two sessions (64 min in
release 2.0's signoff-15).

## The clock tree and hold repair

The `core_clk` tree is planned in the specification (section Clocks, resets
and crossings, Clock tree). Every register hangs below one branch point: one
of the 95 clock gates, moved to its registers' centroid and sized to
`ICGx3`, or one of 16 `BUFx4` register stages that group the ungated
registers. The root buffer stands at the pin, the builder's delay buffers
and second root buffer are removed, and a balancing step measures the
branches, moves the latest up the trunk and delays the early ones by at most
two balance cells. The SRAMs are clocked about 33 ps ahead of the registers.
At SS the insertion of release 2.1 splits into 29.9 ps from the port to the
root buffer's output, 144.5 ps of trunk, 27.4 ps of clock gate, 36.4 ps of
balance cells and 36.1 ps of leaf (`make clock-tree-report`, signoff-17).
`runs/cts-13.rst` records every attempt at the tree of release 1.1, cts-13
to cts-22, the failed ones too.

Hold repair leaves 1,471 `HB` cells (release 2.0: 1,470). The clock tree
step and global routing repair hold with `scan_en` released, its own paths
included, so the `SE` pins and the clock gates' test enables are repaired
with the scan links; until release 2.0 global routing and the ECO stage set
a false path from `scan_en` first. Global routing repairs hold to 8 ps, the
99th percentile of its optimism against extraction at FF near the margin
(`runs/route-estimate.rst`, `make hold-estimate`). The ECO stage on the
routed block repaired 1 hold miss of 7.5 ps with 1 delay cell, and setup
below 90 ps (worst +62.4 ps) by resizing 9 cells, 6 of them by Vt swap. Its
router stops a session on DRT-1231 and the stage repeats the repair in a
new session with that net's wire taken off too (`runs/scan-en-1.rst`).

## Spare cells

The spare cells are planned in the specification (section Floorplan, Spare
cells) and reviewed in the design review (R25 to R30). Each of the 89
clusters holds two tie cells, two `SDFHx1` scan flip-flops, an `ICGx3`
clock gate, `INVx1`, `INVx4`, `BUFx2`, `BUFx4`, `NAND2x1`, `NOR2x1`,
`AND2x2`, `OR2x2`, `XOR2x1`, `AOI21x1`, `OAI21x1` and `AO22x1`, every input
tied to its state of least leakage (the flip-flops' `SE` low) and every
output open. The clusters stand on a staggered lattice of 26 um, and every
row site lies within 21 um of one, the longest leg of new wire that keeps
an end slew of 100 ps at SS with the block's weakest drivers. The flow stage
`4_spares` (`flow/spares.tcl`) places them after the power grid and before
global placement, fixed and dont_touch, from `flow/spare_plan.json`, which
`flow/spare_plan.py` writes from the kit's Liberty views; `make
check-spares` holds the placed block to the plan in CI. The integration
notes (section Spare cells) say how a metal-only fix uses them.

How each sign-off check treats the spares, as run in signoff-14 and
signoff-17 and on the placed block (`runs/spares-1.rst`):

| check | treatment |
| --- | --- |
| `size` | counts the synthesized netlist, which has no spares |
| `structure` | 0 unlisted constant outputs or unread inputs: the spares' outputs carry no net, and their tie nets drive inputs only; no `[[allow]]` entry |
| `equiv`, `rtl` | the spares drive nothing, so no compared output, register or macro input depends on them; both proved the netlist with the spares, no entry |
| `crossings` | no crossing through a spare; their tied clocks take no clock of the SDC |
| `clocks`, `constrained`, slack | the tied spare flip-flops are unclocked registers with constant inputs, and no check counts them as a fault; the flow's own constraint check passes only the spare flip-flops whose clock is on their own cluster's tie cell, by that test and not by name |
| `placement`, `routing`, `lvs`, `drc`, `power`, `ir` | judge the spares as any cell; `power` includes their leakage (about 0.001 mW) |
| `rebuilt` | compares the committed spare list `handoff/scutum_attn_spares.tsv` with the flow's |

The cell figures are given with and without the spares by `make
cell-report`. No check needed a `tool:` row for the spares.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command: model tests, `signoff run ... --only lock,design,bench,coverage,mutants`, the short bench runs at 16 lanes and the stall assertions on a bad copy (`make check-lanes`), the flow through global placement, `signoff run ... --early` on the placed database, the floorplan checks and `make check-spares` on the placed block |
| `make flow` | synthesis, scan flops, floorplan, power grid, spare cells, placement, scan chains, clock tree, routing, the timing ECO stage and GDS of the block into `build/flow`; a stage reruns only when the content of its inputs changes |
| `make signoff` | builds the block to GDS, writes its views, runs `signoff run signoff/scutum_attn.toml` and then every own check (`make own-checks`), and fails at the end if any of them failed; `SIGNOFF_FLAGS` (such as `--release` or `--record`) goes to the sign-off command |
| `make views` | GDS, LEF, early and late Liberty (SS, FF), netlist, SPEF (SS, TT, FF), SDC and timing reports of the routed block in `build/flow/views` |
| `make handoff` | copies the built LEF and Liberty views and the list of spare cells into `handoff/` |
| `make check-liberty`, `make check-lef` | the early and late Liberty models against flat minimum and maximum timing at SS and FF, and the LEF against the pin plan and feed points, each also on an altered copy that must fail; the models' constraint reader must also refuse a copy of the `func` constraints without the case analysis on `scan_en` |
| `make check-scan`, `make check-four-state`, `make check-stall` | the scan shift simulation, the four-state reset check (both release orders, on the RTL from an unknown and a random start and on the final netlist) and the global stall check, each also on a bad input that must fail |
| `make check-spares` | the spare cells of the placed block (`SPARES_ODB`, by default `6_place.odb`) against their plan: content by class, fixed places, tied inputs, open outputs, keep-outs, share and the distance rule over every row site, then two copies, without cluster 40 and with a moved cell, that must fail; `make check-spares-final` runs it on the routed block |
| `make cell-report` | cells and utilization of the routed block with and without the spare cells |
| `python3 flow/spare_plan.py` | rewrites `flow/spare_plan.json`, the spare cells' content, tie states and distance rule, from the kit's Liberty views and the placed netlist's cell types |
| `make clock-tree-report` | insertion delay by stage, skew and port-register spread of the routed, extracted tree at SS, TT and FF, and a slowed copy that must fail |
| `make worst-paths` | the worst setup endpoints at SS, the worst hold path at FF in each mode, the worst port path of each edge, and the setup and hold paths from `scan_en` in `shift` at SS and FF |
| `make hold-report` | hold misses by cause before and after the clock tree step's repair, in both modes, and a run with `scan_en` held at 1 on the kit's clock gate views that must fail |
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
- `doc/release-1.0.rst`, `doc/release-1.1.rst`, `doc/release-1.2.rst`,
  `doc/release-2.0.rst`, `doc/release-2.1.rst`: the release notes
- `handoff/`: the committed LEF and Liberty views of release 2.1 and its list
  of spare cells; `handoff/release-2.0/`, `handoff/release-1.2/` and
  `handoff/release-1.1/` those of the older releases
- `runs/`: the table of flow runs and a record of each run that decided something

## Open items

- Register skew at SS is 57.5 ps on the extracted block, against the 45 ps
  target and release 1.2's 45.6 ps: missed. The latest registers arrive as
  in release 1.2 (302.3 ps against 301.2 ps) and the earliest 10.8 ps
  earlier (244.8 ps against 255.6 ps); the balancing step's last pass left a
  branch 20.0 ps off its target. Which branch arrives early was not traced,
  and no second attempt at the tree was made for releases 2.0 and 2.1; the
  three balancing schemes of release 1.1 (cts-14 to cts-22 in
  `runs/cts-13.rst`) were tried on release 1.1's placement.
- Clock power at TT is 4.86 mW and total power 48.82 mW, against release
  1.2's 4.78 mW and 48.66 mW (plus 0.001 mW of spare leakage) and the
  specification's 4.47 mW and 48.55 mW: missed. The spare flip-flops are not
  on the tree, so the rise comes from the tree rebuilt in release 2.0; it was
  not broken down by net.
- The count at 8 lanes, 72,794 cells after synthesis (78,035 placed logic
  cells), is still 46% above the requirements' figure of about 50,000
  (`runs/synth-2.rst`).
- Hold at FF is met by 2.0 ps, on a scan link into `u_softmax`. Flat timing
  at the top can read hold inside a block a few picoseconds worse than the
  block alone.
- `scan_en` reaches the farthest clock gate through up to 46 buffers in
  series, its port buffer included, and settles 1.63 to 1.70 ns after the
  `core_clk` edge at SS. That meets its `shift` budget with about 4 ns to
  spare, but it could not switch within a functional cycle (no at-speed
  capture with `scan_en` changing); the requirements ask only for the shift
  mode at 100 MHz, and the tree was not rebuilt for speed.
- In release 2.0 `make worst-paths`, timed from the views' SPEF, read the
  worst setup endpoint as the input `kv_data[113]` at +85.6 ps, where
  sign-off read +91.4 ps on a register path; that difference was not
  traced. On release 2.1 both read +85.7 ps on the same register path.
- The ECO stage's setup target of 90 ps was set after release 2.0's routed
  block read +63.8 ps. Its 0.5 ps tolerance and TNS rule are as in release
  1.1. On release 2.1 the repaired block read +85.7 ps after extraction.
- `make check-eco` was not run on release 2.1. It failed on the release 2.0
  block: on the copy with the
  planted setup miss (1,191 cells swapped from SLVT to LVT, worst setup -5.3
  ps), the stage's repair to 90 ps stops with `RSZ-0074` (no tree from the
  global routes for the 28-load net `u_key_unpack/u_core/u_payload/net17634`)
  when it tries to buffer that net, in both the repair run and the
  moved-cell fault run. On the released block the same repair only resized
  cells and did not stop. The target is not part of `make signoff` and was
  not fixed; the stage's repair without buffering is the likely fix. The
  stage's new session restart on DRT-1231 ran once, in eco-20, and no
  planted case tests it.
- The spare plan has not been exercised by a metal-only fix: the rules of
  R25 and R28 to R30 stand in the specification and integration notes with
  no trial ECO, and the distance rule rests on Liberty tables and Elmore
  estimates, not on extracted wires. `flow/spare_plan.json` is generated
  from the placed netlist's cell types and committed, so it must be written
  again if those types change. The scan shift simulation has no case with a
  spare flip-flop on a chain. The share is 1.90% at the floorplan, near the
  2% bound.
- The balancing step does not settle to zero changes.
- DRC ran on the 59 of 294 windows that the command sampled, and
  equivalence was proved with `scan_en` at 0 only.
- Mutant survivors 3, 27, 29 and 94 change no output for any legal input:
  3 only when the stall is high while a non-first block's odd channel waits
  in stage 4, which the stall's source (a draining head) never allows; 29
  adds 2^22 to an accumulator 128 times, which is 0 modulo 2^23; 27 and 94
  only after a core reset shorter than four cycles, against the specified
  minimum of eight. No test catches them.
- Both resets must still be low at power-up before `core_rst_n` is
  released (R18 of release 1.2), since nothing in the core can know
  `CONTROL` before the ring has been reset.
- The `reset_order` bench run's phase sweep of the ring reset has not been
  shown to catch a fault on its own. The four-state check's random start
  does not catch a missing reset (its unknown start does), and its netlist
  mode does not check `scan_out`.
- The design review's IDs R18 to R21 are used twice, by the 8-lane review
  and by release 1.2's; the README and release notes of 1.2 mean the latter.
- The SRAM macros have a typical view only, so every figure through them is
  an estimate.
