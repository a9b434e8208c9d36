SCUTUM-ATTN release 2.1
=======================

Release 2.1 is release 2.0's block laid out again with ``scan_en`` timed in
the mode ``shift`` (finding R31 of the SCUTUM-ATTN design review). Release
2.0 timed ``scan_en`` in no mode, although it drives the ``SE`` pin of every
scan flip-flop and the test enable of every clock gate and switches between
the shift and capture cycles. The RTL, the synthesized netlist, the ports,
the pin shapes and order, the outline, the spare cells and the LEF abstract
are release 2.0's.

Changes
-------

* ``constraints/shift.sdc`` no longer holds ``scan_en`` at 1, so sign-off
  times its paths to every ``SE`` pin and test enable against its 4 ns
  budget at setup and hold. The ``func`` constraints still hold it at 0.
* The global routing and ECO stages no longer set a false path from
  ``scan_en`` before hold repair, so its paths are repaired with the rest.
* The Liberty models are written from the ``func`` constraints without the
  case analysis on ``scan_en``, so both models of each corner carry its
  setup and hold arcs to ``core_clk`` and ``ring_clk``. The model writer now
  takes an input path's delay from the path's own points; the first models
  of this block gave the arcs to ``ring_clk`` 20 ns too much, because the
  path from ``scan_en`` into a ``ring_clk`` flip-flop is launched at a later
  ``core_clk`` edge in ``func``.
* ``make worst-paths`` reports the setup and hold paths from ``scan_en`` in
  ``shift`` at SS and FF. ``make check-liberty`` also requires the models'
  constraint reader to refuse a copy of the ``func`` constraints without
  the case analysis on ``scan_en``.
* The ECO stage ends its session when the router stops with DRT-1231 and
  repeats the repair in a new session with that net's wire taken off too.
  Restarted within one session, the router left 24 markers that no later
  pass moved (``runs/scan-en-1.rst``).
* ``handoff/`` holds the views of release 2.1; ``handoff/release-2.0/``
  holds those of release 2.0.

Runs
----

The figures come from signoff-17: the sign-off command with ``--record`` on
the block that ``make views`` built in ``build/flow`` for commit 481ce0c,
which gave SIGNOFF PASS (30 checks passed; frozen, antenna, levels and
record not applicable; faults 11 of 11, rebuilt 6 of 6), and ``make
own-checks`` on that block, all passing. The release commit is 481ce0c. Its
release run, signoff-18, ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release``
in a clean checkout of that commit with an empty build folder, rebuilt the
block from synthesis (its DEF and netlist equal to signoff-17's) and gave
SIGNOFF PASS (30 checks passed; record 23 of 23, faults 11 of 11, rebuilt 6
of 6; ``lock`` not applicable there, as the checkout stood outside the
folder that holds the locked files), with every own check passing, in 130
minutes, and no committed file changed. Synthesis to GDS took 74 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (signoff-14)
     - release 2.1 (signoff-17)
   * - setup at SS
     - +91.4 ps
     - +85.7 ps (target: not below +78.9 ps)
   * - hold at SS, TT, FF, both modes
     - +13.6, +9.3, +3.3 ps
     - +13.3, +9.0, +2.0 ps
   * - ``scan_en`` in ``shift``: setup at SS, FF; hold at SS, FF
     - not timed
     - +3,967.8, +4,735.8 ps; +51.4, +13.4 ps (13,317 endpoints, none
       failing)
   * - ``scan_en`` arcs in the Liberty models at SS (setup, hold)
     - none
     - ``core_clk`` 1,632.5 to 1,695.5 ps, 179.4 to 189.8 ps; ``ring_clk``
       634.8 to 676.9 ps, -16.1 to -5.8 ps
   * - timed endpoints
     - 54,600
     - 67,917
   * - ``core_clk`` insertion at SS, TT, FF
     - 273.9, 208.2, 171.7 ps
     - 274.1, 208.4, 171.9 ps
   * - ``core_clk`` register skew at SS, TT, FF
     - 56.7, 41.1, 33.2 ps (missed at SS)
     - 57.5, 41.8, 33.7 ps (missed at SS)
   * - port registers to the mean at SS, TT, FF
     - 20.7, 12.4, 10.9 ps
     - 20.8, 12.6, 11.1 ps
   * - ``HB`` cells
     - 1,470
     - 1,471
   * - power at TT, workload run
     - 48.81 mW, clock 4.86 mW (both missed)
     - 48.82 mW, clock 4.86 mW (both missed)
   * - static IR drop
     - 1.61% VDD, 1.56% VSS
     - 1.61% VDD, 1.56% VSS
   * - wire, vias
     - 452,822 um, 795,942
     - 452,797 um, 795,949
   * - placed logic cells, taps and fill aside
     - 78,028 without the spares, 79,541 with them
     - 78,035 without the spares, 79,548 with them
   * - utilization with taps after routing
     - 57.38% without the spares, 58.10% with them
     - 57.38% without the spares, 58.11% with them

The three targets that release 2.0 missed stay missed: register skew at SS,
clock power and total power. No further attempt was made at them.

Views
-----

The LEF abstract and the spare list are identical to release 2.0's. The
Liberty models are those of the new block and carry the ``scan_en`` arcs.
The SCUTUM-ATTN integration notes, sections Changes in release 2.1, Port
budgets, Scan and Hand-off views, give the changes and every view.
