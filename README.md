# SCUTUM-ATTN

SCUTUM-ATTN is a compressed KV-cache decode attention engine, one of 64 on an
inference die. It takes one query head of 128 INT8 elements, streams that
head's compressed key and value blocks of 16 tokens past it with an online
softmax, and returns the head's 128 attention outputs in BF16. The block is
implemented flat on ASAP7 for 1,176 ps (850 MHz) at SS, with 16 lanes and
eight SRAM macros.

![Routed block](runs/layout.png)

The picture is the routed block of run route-8 (cells and signal wires,
without the supply grid), written by `make picture`.

## Status

The block is routed and has had whole sign-off runs, and is not signed off.
The RTL is frozen at commit b5ba5da, the last commit that changed `rtl/` or
`sim/`; later changes touched the testbench, the flow and the documents only.
The outline is final: die 225.612 x 150.390 um (33,929.8 um2), core
223.452 x 148.230 um, from 54% starting utilization.

The last `make signoff` run (signoff-3) ended in SIGNOFF OPEN: 26 checks
passed, and slack and electrical failed on the items that stand in
`signoff/pending` with their figures. The project's own checks passed on the
final database (outline, SLVT share, floorplan, scan shift through all 16
chains, four-state reset). That run rebuilt the block from scan stitching
on; synthesis to placement came from the same scripts, unchanged since
commit 8de589a, and were not run again.

| target | specification | measured | run |
| --- | --- | --- | --- |
| setup at SS | 1,176 ps, extracted, 5% OCV, 35 ps uncertainty | +43.6 ps worst slack | signoff-3 |
| hold at FF | met, 8 ps uncertainty | -7.7 ps on 38 of 32,400 endpoints (open) | signoff-3 |
| hold at SS and TT | met | +4.1 ps and +0.2 ps | signoff-3 |
| port registers | within 5% of the period (58.8 ps) of the mean clock arrival | 33.6, 35.3 and 36.9 ps at SS, TT and FF | signoff-3 |
| clock-pin slew | 60 ps at TT | 47.4 ps | signoff-3 |
| clock insertion | none given | 355.8 ps at SS, 211.6 ps at FF (mean) | signoff-3 |
| slew, capacitance, fanout | Liberty's limits | 3 pins at 331.5 ps against 320 ps at SS (open) | signoff-3 |
| port buffers | a buffer at every switching port | `out_ready` and `ring_in_valid` without one (open) | signoff-3 |
| routing | M1 to M7, no marker, no open or short | passed, 519,405 um of wire | route-8, signoff-3 |
| DRC, LVS | the kit's deck, no class beyond a stock block's | DRC passed on the 74 of 368 windows that the deck sampled (34,503 markers in rules that stock blocks also break, not judged); LVS passed, 0 opens, 0 shorts | signoff-3 |
| static IR drop | 3% per rail | 1.89% VDD, 1.82% VSS | signoff-3 |
| power | none given | 71.26 mW at TT on the workload run, 46.40 mW of it assumed SRAM power | signoff-3 |
| throughput | every block 128 cycles when neither side stalls | `block_cycles_over` 0 over 126 measured blocks | bench `+test=workload` |
| bit-exact outputs | match the reference model | all 11 runs pass on the RTL and on both netlists | signoff-3 (bench, gatesim) |
| equivalence | final netlist equals synthesis and RTL | proved, 157 of 48,604 RTL points by 20,000 random cycles | signoff-3 |
| coverage | 90% of lines and branches | 99.7% lines, 99.2% branches | `make ci` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 19 of 20 caught | `make ci` |
| cells | about 50,000 | 89,672 after synthesis (open) | place-4 |
| outline | 3:2, 54% starting utilization | 225.612 x 150.390 um die, 53.98%; 59.9% after routing | place-4, signoff-3 |
| SLVT share | at most 32% of cells | 7.7% after synthesis, 3.7% after placement | `make checks` |
| scan | 16 chains, 15 core and 1 ring | all 16 flushed on the final netlist | `make check-scan` |
| four-state reset | no control output unknown after reset | passed, both resets and each alone | `make check-four-state` |

Flow and sign-off figures come from the build of commits 007b637 to 31cf140
(runs cts-4 to route-8, signoff-1 to signoff-3 in `runs/`), the bench
figures from commit c717838. Timing rests on the SRAM macros' typical-only
view, so every slack figure through them is an estimate, and so are the
SRAM power figures, which are the specification's assumed values.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command: model tests, `signoff run ... --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run ... --early` on the placed database and the floorplan checks |
| `make flow` | synthesis, scan flops, floorplan, power grid, placement, scan chains, clock tree, routing, the ECO stage and GDS into `build/flow` (`ECO_REPAIR=1` turns the routed timing repair on) |
| `make signoff` | rebuilds the block to GDS, runs `signoff run signoff/scutum_attn.toml` and every own check, builds the hand-off views, and fails if any fails |
| `make views` | GDS, LEF, Liberty (SS, FF), netlist, SPEF, SDC and timing reports of the routed block in `build/flow/views` |
| `make picture` | the layout picture `runs/layout.png` |
| `make check-scan`, `make check-four-state` | the scan shift simulation and the four-state reset check, each also run on a bad input that must fail |
| `make checks` | outline, SLVT share and floorplan checks on the built databases |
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

- Hold at FF misses by up to 7.7 ps on 38 endpoints in both modes (SRAM
  write data of ingress slice 2, scan links, north input registers). The
  ECO stage's repair crashed in detailed routing (eco-1), so it is off by
  default and the routed block is final as routed.
- Three pins exceed Liberty's 320 ps slew limit at SS (331.5 ps), and
  `out_ready` and `ring_in_valid` have no input buffer.
- The synthesized netlist has 89,672 cells against about 50,000 in the
  requirements. The locked limit (cells = 100000) states twice that figure,
  so the size check passes where the requirement is missed. LANES = 8 is not
  built, and the top rejects any value other than 16.
- Mutant survivors 27 (`output_stage`, `channel_valid[0]` stuck at 1) and 93
  (`score_array`, its reset register stuck at 0). Both change the block's
  behaviour only after a core reset shorter than the specified minimum of
  eight cycles, so no legal input shows them; no test catches them.
- After the north stream has been idle, the first value block of a restart
  arrives behind its key block, and the bench measures throughput there only
  once 40 beats of the head are buffered. Without that lead a block takes two
  cycles more than 128.
- At power-up, `core_rst_n` must not be released before `ring_rst_n`, or the
  engine enable is unknown for about 12 cycles in four-state simulation.
- The register skew is 95.8 ps at SS. The tree is balanced by the mean of
  each clock-gate branch, not register by register.
- `scripts/clock_tree_report.tcl` on the routed database reads less than
  sign-off does (insertion 247.6 ps and worst clock-pin slew 22.7 ps at SS,
  against sign-off's 355.8 ps and 47.4 ps at TT). It extracts in its own
  session, and why its figures are lower was not traced, so the README and
  the integration notes give sign-off's figures.
