SCUTUM-ATTN release 1.2
=======================

Release 1.2 is the routed block of release 1.1 with one functional ECO:
either reset may now be released first at power-up (finding R16 of the
SCUTUM-ATTN design review). Release 1.1 required ``core_rst_n`` to be
released no earlier than ``ring_rst_n``, because the engine enable comes
from the ring's ``CONTROL`` register, which has no known value until the ring
reset has acted. The ports, the pin plan, the outline, the placement of every
release 1.1 cell and the clock tree are those of release 1.1.

Changes
-------

* The core follows ``ring_rst_n`` through a two-flip-flop synchronizer of its
  own, and while the pin is low it uses the reset value of ``CONTROL``
  (engine enable 1, status clear 0) in place of the synchronized bits. The
  specification (Clocks, resets and crossings) and the interface (Resets)
  give the outcome of each release order. Both pins must still be low at
  power-up before ``core_rst_n`` is released (R18).
* The change is an ECO on release 1.1's final block. The RTL, the testbench
  and the four-state check of release 1.1 stay as they were, and their
  changes are the patches in ``eco/``, which make applies to a copy.
  ``eco/eco.tcl`` copies the changed cones of the patched netlist into the
  routed database with every release 1.1 cell locked: 7 cells on 38 fill
  cells of exactly their widths, the two new flops side by side on one leaf
  of the core clock tree ahead of every clock gate, and linked into scan
  chain 9 between two flops of their branch point.
* The ECO has its own sign-off configuration, ``signoff/scutum_attn_eco.toml``,
  with the locked limits, a ``[frozen]`` table on release 1.1's block and the
  ECO's own targets.
* The bench has a new run, ``reset_order``, with both release orders, a ring
  reset stepped over every phase of the new synchronizer, and the
  ``CONTROL`` writes around a ring reset. The four-state check has the
  core-first order and a random start.
* ``handoff/`` holds the views of the ECO block, and ``handoff/release-1.1/``
  those of release 1.1.

Runs
----

The figures come from signoff-12: the ECO block built by ``make eco-views``
from the final block of the release 1.1 build (round eco-r16-4 in
``runs/eco-r16.rst``), the sign-off command on the ECO's configuration with
``--record``, which gave SIGNOFF PASS (31 checks passed; antenna, levels and
record not applicable; faults 7 of 7, rebuilt 5 of 5, goals 7 of 7), and
``make eco-own-checks``, all passing. Release 1.1's configuration keeps the
figures of signoff-10. The release commit is 88750ec. Its release run
signoff-13, ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` in a clean
checkout of that commit with an empty build folder, rebuilt release 1.1's
block (its DEF equal to signoff-11's) and the ECO block (its DEF equal to
signoff-12's) in 121 minutes and gave SIGNOFF PASS for both configurations
(release 1.1's: 31 checks passed; the ECO's: 32 passed, with frozen, goals,
record, faults and rebuilt all passing), with every own check passing.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (signoff-10)
     - release 1.2
   * - setup at SS
     - +88.9 ps
     - +88.9 ps
   * - hold at SS, TT, FF, both modes
     - +5.3, +5.4, +1.15 ps
     - +6.0, +5.3, +1.15 ps
   * - ``core_clk`` insertion at SS, TT, FF
     - 278.5, 213.0, 176.4 ps
     - 278.6, 213.0, 176.4 ps
   * - ``core_clk`` register skew at SS, TT, FF
     - 45.6, 34.1, 28.6 ps
     - 45.6, 34.1, 28.7 ps
   * - port registers to the mean at SS, TT, FF
     - 13.6, 9.5, 11.2 ps
     - 13.6, 9.5, 11.2 ps
   * - power at TT, workload run
     - 48.66 mW, clock 4.78 mW
     - 48.66 mW, clock 4.78 mW
   * - static IR drop
     - 1.61% VDD, 1.56% VSS
     - 1.61% VDD, 1.56% VSS
   * - cells after synthesis, placed cells
     - 72,786, 77,870
     - 72,794, 77,877
   * - registers
     - 13,220
     - 13,222
   * - wire, vias
     - 445,683 um, 784,461
     - 445,866 um, 784,624
   * - ECO: cells added, moved, removed
     - not applicable
     - 7 (on 38 fill cells), 0, 0
   * - ECO: nets rerouted
     - not applicable
     - 18
   * - time to build the block from synthesis to GDS
     - 66 min (signoff-11)
     - 22 min for the ECO on release 1.1's block

Views
-----

The block's boundary is unchanged: the same ports, pins, LEF abstract and
clock pins. Inside, ``ring_rst_n`` now also drives the core's new
synchronizer behind its port buffer, and ``kv_ready`` and ``query_ready``
depend on it while the ring is in reset. The LEF abstract is identical to release 1.1's, and the Liberty models
differ by fractions of a picosecond. The SCUTUM-ATTN integration notes,
section Changes in release 1.2, give the changes at the boundary and inside,
and section Hand-off views lists every view.
