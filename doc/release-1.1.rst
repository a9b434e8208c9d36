SCUTUM-ATTN release 1.1
=======================

Release 1.1 is the block of release 1.0 with its clock tree rebuilt, its hold
repair reduced, early and late timing models for hold at the top, and the
ECO stage's stops extended to every mode and corner. The RTL, the
testbench and the outline are those of release 1.0.

Changes
-------

* The ``core_clk`` tree follows the plan in the specification (section
  Clocks, resets and crossings, Clock tree): root buffer at the pin, clock
  gates at their registers' centroid and sized to ``ICGx3``, the ungated
  registers behind 16 register stages, the builder's delay buffers removed,
  and the branches balanced by measurement with at most two balance cells in
  series. The SRAMs are clocked about 35 ps ahead of the registers and the
  KV input registers 20 ps ahead.
* The scan chains are linked leaf by leaf within each branch point.
* Global routing repairs hold to 8 ps, measured on the block
  (``make hold-estimate``), in place of 15 ps.
* ``make views`` writes an early and a late Liberty model at SS and at FF,
  and ``make check-liberty`` checks both.
* The ECO stage stops when the worst slack, the TNS or the number of failing
  endpoints of any mode, corner and check gets worse, and it routes again
  after DRT-1231.
* ``make hold-report`` and ``make worst-paths`` time the gated registers in
  ``shift``, as sign-off does.

Runs
----

The figures come from signoff-10 on the build of the release flow: the own
checks of ``make signoff NUM_CORES=8``, which all passed, and the sign-off
command as that target calls it, with ``--record``, which gave SIGNOFF PASS
(30 checks passed, frozen, antenna, levels and record not applicable, all 10
faults passing) and wrote ``runs/signoff.csv``. The command refuses
``--release`` together with ``--record``. The release commit is d8185fd.
Its release run signoff-11, ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--release`` in a clean checkout of that commit with an empty
build folder, rebuilt the block from synthesis and gave SIGNOFF PASS (31
checks passed; record 23 of 23, faults 10 of 10, rebuilt 5 of 5), with every
own check passing, and its figures, pictures and clock tree reports equal to
signoff-10's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (signoff-8)
     - release 1.1 (signoff-10)
   * - setup at SS
     - +53.1 ps
     - +88.9 ps
   * - hold at SS, TT, FF, both modes
     - +9.2, +7.7, +1.4 ps
     - +5.3, +5.4, +1.15 ps
   * - ``core_clk`` insertion at SS, TT, FF
     - 343.9, 254.5, 204.2 ps
     - 278.5, 213.0, 176.4 ps
   * - ``core_clk`` register skew at SS, TT, FF
     - 71.0, 52.6, 46.8 ps
     - 45.6, 34.1, 28.6 ps
   * - port registers to the mean at SS, TT, FF
     - 42.4, 31.0, 28.6 ps
     - 13.6, 9.5, 11.2 ps
   * - balance cells or delay buffers in series
     - 6
     - 2
   * - clock-pin slew at TT
     - 39.8 ps
     - 39.9 ps
   * - ``HB`` delay cells
     - 4,751
     - 1,386 (46 of them balance cells)
   * - power at TT, workload run
     - 48.55 mW, clock 4.47 mW
     - 48.66 mW, clock 4.78 mW
   * - static IR drop
     - 1.60% VDD, 1.56% VSS
     - 1.61% VDD, 1.56% VSS
   * - placed cells
     - 81,247
     - 77,870
   * - wire
     - 461,553 um
     - 445,683 um

Targets of this release that are not met: register skew at SS (45.6 ps
against 45 ps), clock power at TT (4.78 mW against below 4.47 mW) and total
power (48.66 mW against 48.55 mW). The README lists them with their causes.

Views
-----

``handoff/`` (``handoff/release-1.1/`` from release 1.2 on) holds the
abstract LEF, unchanged from release 1.0, and the four
Liberty models ``scutum_attn_SS_early.lib``, ``scutum_attn_SS_late.lib``,
``scutum_attn_FF_early.lib`` and ``scutum_attn_FF_late.lib``, which replace
the two models of release 1.0. Read the late model with ``read_liberty -max``
and the early one with ``-min``. The SCUTUM-ATTN integration notes, section
Hand-off views, list every view. The block's insertion delay at its clock pin
has changed (278.5 ps at SS against 343.9 ps), so the top's tree must be
balanced again to the new figures.
