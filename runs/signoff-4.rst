signoff-4: whole sign-off of the 8-lane block
=============================================

``make signoff BUILD_DIR=build/flow4 NUM_CORES=8 SIGNOFF_FLAGS=--record`` at
commit d86bbac, on the routed block of route-10 and eco-3
(``runs/route-9.rst``). The sign-off command took 15.5 minutes on 8
threads::

    SIGNOFF FAIL scutum_attn (not signed off): 26 passed; failed: slack, electrical

Both failures were partly rows of ``signoff/pending`` that no longer fail.
Every row written for signoff-3 (hold at FF, slew at SS, port buffers) now
passes, and the command asks for those rows to go::

    fail pending/hold/func/FF: nothing fails under the pending row scutum_attn:slack:hold/func/FF: remove the row
    fail pending/port_buffers: nothing fails under the pending row scutum_attn:electrical:port_buffers: remove the row

One new miss stood: the slew at FF on one net of the softmax multiplier, which
is within the limit at SS and TT::

    slew/func/SS 0 pins over; worst u_softmax/u_multiplier/_4594_/A 0.3162 ns (at most 0.32)
    slew/func/FF 36 pins over; worst u_softmax/u_multiplier/_4594_/A 0.3369 ns (at most 0.32)

The flow repaired slew on the global routes only, and routing grew that net.
The ECO stage now counts slew and capacitance violations on the extracted
routes at both corners and repairs them (commit 841db9f). On a copy of this
block it added one buffer and rerouted two nets (signoff-5).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3 (16 lanes)
     - signoff-4 (8 lanes)
   * - synthesized cells
     - 89,672
     - 72,786
   * - die (um2)
     - 33,929.8
     - 28,889.8
   * - placed cells
     - 105,334
     - 87,921
   * - cell area (um2)
     - 15,306
     - 12,635
   * - utilization after routing
     - 59.9%
     - 60.9%
   * - wire (um)
     - 519,405
     - 431,504
   * - setup at SS (ps)
     - +43.6
     - +51.3
   * - hold at SS, TT, FF (ps)
     - +4.1, +0.2, -7.7
     - +8.5, +7.8, +2.0
   * - slew over the limit
     - 3 pins at SS
     - 36 pins at FF
   * - port buffers
     - 2 inputs without
     - passed
   * - insertion at SS (ps)
     - 355.8
     - 343.0
   * - register skew at SS (ps)
     - 95.8
     - 73.6
   * - port registers to the mean, SS (ps)
     - 33.6
     - 44.2 (limit 58.8)
   * - power at TT (mW)
     - 71.26
     - 63.59
   * - IR drop VDD, VSS
     - 1.89%, 1.82%
     - 2.10%, 2.04%

The DRC deck ran on 59 of the die's 294 windows, and 28,902 markers in 17
rules that stock blocks also break were not judged. LVS traced the GDS's
metal and vias to the cells' pins, with no device extraction (the kit has no
LVS deck). Equivalence rests on 20,000 random cycles for 92 of 40,841
compare points. Gate-level simulation passed all 22 runs.

The project's own checks after the command: outline, SLVT share (8.2% after
synthesis, 3.6% after placement), floorplan, scan shift of all 16 chains,
the global stall check (9 stall registers, 56 pipeline gates traced, worst
setup from the stall registers +178.7 ps at SS) and the views passed. The
four-state check failed to compile, because Icarus has no concurrent
assertions; it passed with the supported assertions only (commit after
841db9f). The clock tree report and the pictures were not reached in this
run, because the ECO stage's new inputs started it again; the clock tree
report was then run on this database by hand, and it equals sign-off's
figures (343.0 ps, 73.6 ps, 44.2 ps at SS).

signoff-5 and signoff-6
-----------------------

The ECO stage with the slew repair (eco-4, commit 841db9f) ran on a copy of
the route-10 block, added one buffer, rerouted two nets to 0 markers and left
0 slew and capacitance violations at SS and FF::

    eco before repair: 36 slew and capacitance violations
    eco: 1 cells added or resized, 2 nets to route again
    eco: 0 routing markers
    eco after repair: worst setup 51.3 ps, worst hold 2.0 ps, worst hold with scan_en free 2.0 ps
    eco after repair: 0 slew and capacitance violations

signoff-5 (``make signoff BUILD_DIR=build/flow5`` at commit 140376f) failed
only on the five rows of ``signoff/pending`` written for signoff-3, which the
command asks to remove, and the SLVT check found no placed netlist in the
copied folder (``6_place.v`` had not been copied with the databases). With
the rows removed and the file copied, signoff-6 at commit dbf19b5 rebuilt
nothing before the sign-off command and ended::

    SIGNOFF PASS scutum_attn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slew at FF is now 279.5 ps at worst against 320 ps. Every other figure of
the table above is unchanged, and every own check passed (``make signoff``
exit status 0).
