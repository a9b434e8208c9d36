# SCUTUM-ATTN

SCUTUM-ATTN is a compressed KV-cache decode attention engine, one of 64 on an
inference die. It takes one query head of 128 INT8 elements, streams that
head's compressed key and value blocks of 16 tokens past it with an online
softmax, and returns the head's 128 attention outputs in BF16. The block is
implemented flat on ASAP7 for 1,176 ps (850 MHz) at SS, with 16 lanes and
eight SRAM macros.

![Placed block](runs/place.png)

The picture is the placed block of run place-4 (detailed placement, before the
clock tree), from the commit named in the table below.

## Status

The RTL, its testbench, the reference model, the constraints and the flow
through global routing are in place, with sixteen stitched scan chains and a
clock tree. Detailed routing did not converge in its first run (675 router
markers after eleven passes), so there is no routed database, GDS, extraction
or whole sign-off run yet, and the block is not signed off. The RTL is not
frozen.

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock at placement | 1,176 ps at SS, WNS within about 5% | +120.7 ps worst slack, 0 TNS, ideal clocks, 5% OCV, 35 ps uncertainty | place-4 |
| clock after the tree | 1,176 ps at SS | +13.7 ps (placement wires) | cts-2 |
| clock at global route | 1,176 ps at SS | -27.2 ps, TNS -60.4 ps, 3 clock-gate enables | route-1 |
| hold | met at FF | -7.7 ps on scan links at global route | route-1 |
| routing | M1 to M7, no overflow, no DRC | 0 overflow; detailed routing stopped at 675 markers | route-1, route-2 |
| throughput | every block 128 cycles when neither side stalls | `block_cycles_over` 0 over 126 measured blocks | bench `+test=workload` |
| bit-exact outputs | match the reference model | all 11 bench runs pass | `make ci` |
| coverage | 90% lines and branches | 99.7% lines, 99.2% branches | `make ci` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 19 of 20 caught | `make ci` |
| cells | about 50,000 | 89,672 after synthesis | place-4 |
| outline | 3:2, 54% starting utilization | 225.612 x 150.390 um die, 53.98% | place-4 |
| SLVT share | at most 32% of cells | 7.7% after synthesis, 3.7% after placement | place-4 |
| clock tree at SS | port registers within 5% of the mean | 66.8 ps from the mean, 129.7 ps register skew, 364.5 ps insertion | cts-2 |
| scan | 16 chains, 15 core and 1 ring | 16 chains flushed in the shift simulation | `make check-scan` |
| four-state reset | no control output unknown after reset | passed, both resets and each alone | `make check-four-state` |
| IR drop, power, DRC, LVS | 3% per rail | not run | |

The flow figures come from commits 8de589a (placement) and 3d04f2c (scan,
tree and routing), the bench figures from commit 5fbe412. Timing figures rest
on the SRAM macros' typical-only view and, after placement, on estimated
wires, so they are estimates.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command: model tests, `signoff run ... --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run ... --early` on the placed database and the floorplan checks |
| `make flow` | synthesis, scan flops, floorplan, power grid, placement, scan chains, clock tree, routing and GDS into `build/flow` |
| `make signoff` | rebuilds the block to GDS, runs `signoff run signoff/scutum_attn.toml` and every own check, and fails if any fails |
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

- Mutant survivors 27 (`output_stage`, `channel_valid[0]` stuck at 1) and 93
  (`score_array`, its reset register stuck at 0). Both change the block's
  behaviour only after a core reset shorter than the specified minimum of
  eight cycles, so no legal input shows them; no test catches them.
- After the north stream has been idle, the first value block of a restart
  arrives behind its key block, and the bench measures throughput there only
  once 40 beats of the head are buffered. Without that lead a block takes two
  cycles more than 128.
- LANES = 8 is not built. The top rejects any value other than 16.
- The synthesized netlist has 89,672 cells against about 50,000 planned.
- Detailed routing, GDS, extraction, the hand-off views and the whole
  sign-off run are still to come. The clock tree still needs balancing of its
  gated branches (port-register skew and clock-pin slew over the limits).
- At power-up, `core_rst_n` must not be released before `ring_rst_n`, or the
  engine enable is unknown for about 12 cycles in four-state simulation.
