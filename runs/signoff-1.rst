Whole sign-off runs on route-8
==============================

``make signoff BUILD_DIR=build/flow2 SIGNOFF_FLAGS=--record`` built the
tree and routing of cts-4 to route-8, the final block, its GDS, and ran
``signoff run signoff/scutum_attn.toml`` in both modes at SS, TT and FF,
followed by the project's own checks. It ran three times, because the first
two runs showed two faults of the flow's last stage. The figures below are
the same in all three runs.

signoff-1: DEF written after extraction
---------------------------------------

The ECO stage had extracted the routed block before writing ``6_final``.
Extraction drops the router's patches, so the final database and its DEF
lacked them::

    FAIL  routing      5 of 17 items passed
            fail rules/Min_Area/M2: 22056 in .../routing/violations.txt
    FAIL  drc          2 of 8 items passed
            fail rule/V1.M2.EN.2: 23005 of 'enclosure of V1 by M2 on one side : 5nm'
    FAIL  lvs          6 of 7 items passed
            fail gds/wires: 14 wires, vias or pins of the database are missing from the GDS

The stage now copies ``10_route.odb``, written before any extraction, and a
DEF written before its own extraction (commit fea6f9a).

signoff-2: GDS left from signoff-1
----------------------------------

With the copied database, routing passed (6 of 6 items). Tcl's ``file copy``
had kept the copy's old date, so make did not stream the GDS again, and drc
and lvs judged the GDS of signoff-1 against the new database::

    FAIL  lvs          6 of 7 items passed
            fail gds/wires: 118283 wires, vias or pins of the database are missing from the GDS

The stage now dates the copy (commit 31cf140).

Results common to both runs
---------------------------

Every other check gave the same result in both runs. 24 checks passed,
among them the bench on both netlists from random and all-ones starts
(gatesim), the proofs against the synthesized netlist and the RTL, the
crossings, the clocks, the power grid, power and IR drop. Five are not
applicable (no frozen table, no antenna rules in the kit, no rebuilt
views, no hardened sub-block, no planted faults).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup, SS
     - +43.6 ps
   * - worst hold, FF
     - -7.7 ps, 38 of 32,400 endpoints
   * - worst hold, SS and TT
     - +4.1 ps and +0.2 ps
   * - core_clk insertion at SS, TT and FF (mean)
     - 355.8, 263.6 and 211.6 ps
   * - port registers to the mean, SS, TT and FF (58.8 ps allowed)
     - 33.6, 35.3 and 36.9 ps
   * - register clock-pin slew at TT (60 ps allowed)
     - 47.4 ps
   * - power on the workload run at TT
     - 71.26 mW (46.40 mW of it the SRAMs' assumed figures)
   * - static IR drop, VDD and VSS (3% allowed)
     - 1.89% and 1.82%
   * - placed cells, cell area, utilization
     - 105,334, 15,306 um2, 59.9%
   * - signal wire, vias
     - 519,405 um, 997,486

The failures that stay open are in ``signoff/pending``:

* hold at FF, -7.7 ps on 38 endpoints, both modes. The worst path runs from
  a north input register through a hold buffer to the write data of the
  ingress SRAM of slice 2, whose input needs 50 ps of hold. The repair of
  eco-1 did not get past detailed routing.
* slew at SS on three pins, 331.5 ps against Liberty's 320 ps, at two
  placement buffers in ``u_kv_ingress/u_pool``.
* ``out_ready`` and ``ring_in_valid`` reach logic with no input buffer.

signoff-3: final DEF and GDS
----------------------------

The third run streamed the GDS from the DEF of the routed block and ended
open, with nothing failing outside ``signoff/pending``::

    PASS  lvs          7 of 7 items passed, 337 s
    PASS  drc          3 of 3 items passed, 1102 s
    PASS  routing      6 of 6 items passed, 1150 s
    SIGNOFF OPEN scutum_attn (not signed off): 26 passed; open: slack, electrical

The DRC deck ran on 74 of the die's 368 windows, drawn by the command, and
34,503 markers fell in 16 rules that stock blocks also break, which it does
not judge. The SRAMs are black boxes in the GDS, so DRC and LVS saw only
their LEF pins. LVS found no open in 105,818 nets and no short. The run
wrote ``runs/signoff.csv`` (``--record``). The scan shift simulation passed
on the final netlist: all 16 chains shifted with no mismatch, and the copy
with two exchanged scan inputs in chain 3 failed with 98 mismatches.

After the sign-off run, the same ``make signoff`` ran the outline, SLVT
share and floorplan checks, the scan shift simulation, the four-state reset
check (both passed, and each failed on its planted bad input), the clock
tree report at SS, FF and TT, and ``make views``, and ended with exit status
0. The views' own setup report at SS gives the same +43.6 ps as sign-off.
