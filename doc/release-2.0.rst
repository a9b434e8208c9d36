SCUTUM-ATTN release 2.0
=======================

Release 2.0 is the block rebuilt from synthesis with release 1.2's function
in its own RTL and a designed set of spare cells, so that a later functional
fix can be made in metal alone. Release 1.2 made its reset order change as
an ECO on release 1.1's routed block with seven new cells on fill, which
touched the base layers; release 2.0 carries 89 spare clusters for the next
such fix. The ports, the pin shapes and order, the outline and the LEF
abstract are release 1.2's.

Changes
-------

* Release 1.2's patches are folded into the sources: the ring reset
  synchronizer and the ``CONTROL`` select in the RTL, the ``reset_order``
  bench run in the locked testbench, and both release orders in the
  four-state check. The ECO mode of the flow and its configuration are gone.
  The fault of the ``CONTROL`` select and the crossing of the ring reset
  synchronizer are in the block's sign-off configuration.
* 89 clusters of 17 spare cells (1,513 cells, 205.0 um2, 1.90% of the logic
  area at the floorplan) stand on a staggered lattice of 26 um, every row
  site within 21 um of a cluster (specification, section Floorplan, Spare
  cells). The flow stage ``4_spares`` places them after the power grid and
  before global placement, fixed and dont_touch, with every input tied and
  every output open. The plan was reviewed before the flow changed
  (findings R25 to R30 of the SCUTUM-ATTN design review).
* ``make check-spares`` holds the placed block to the plan in CI and the
  routed block in ``make signoff``, and fails on a copy with a cluster
  removed and a copy with a cell moved. The flow's constraint check and its
  unclocked-register check exempt a spare flip-flop only while its clock is
  on its own cluster's tie cell.
* The ECO stage on the routed block now repairs setup below 90 ps as well as
  any miss, so that the release keeps its setup floor.
* ``handoff/`` holds the views of release 2.0 and ``scutum_attn_spares.tsv``,
  the place of every spare cell; ``handoff/release-1.2/`` and
  ``handoff/release-1.1/`` those of the older releases.

Runs
----

The figures come from signoff-14: the sign-off command with ``--record`` on
the block that ``make views`` built in ``build/flow`` at commit d91c673,
which gave SIGNOFF PASS (30 checks passed; frozen, antenna, levels and
record not applicable; faults 11 of 11, rebuilt 6 of 6), and ``make
own-checks`` on that block, all passing. The first release run, signoff-15,
a clean ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` of d91c673,
rebuilt the same block (its DEF equal to signoff-14's) but failed the
``record`` check alone, because that commit still held release 1.2's record;
signoff-14's record was committed after it. The release commit is 834136d. Its release
run, signoff-16, ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` in a
clean checkout of that commit with an empty build folder, rebuilt the block
from synthesis (its DEF equal to signoff-14's) and gave SIGNOFF PASS (31
checks passed; record 23 of 23, faults 11 of 11, rebuilt 6 of 6), with
every own check passing, in 119 minutes, and no committed file changed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (signoff-12)
     - release 2.0 (signoff-14)
   * - setup at SS
     - +88.9 ps
     - +91.4 ps (target: not below +78.9 ps)
   * - hold at SS, TT, FF, both modes
     - +6.0, +5.3, +1.15 ps
     - +13.6, +9.3, +3.3 ps
   * - ``core_clk`` insertion at SS, TT, FF
     - 278.6, 213.0, 176.4 ps
     - 273.9, 208.2, 171.7 ps
   * - ``core_clk`` register skew at SS, TT, FF
     - 45.6, 34.1, 28.7 ps
     - 56.7, 41.1, 33.2 ps (missed at SS)
   * - port registers to the mean at SS, TT, FF
     - 13.6, 9.5, 11.2 ps
     - 20.7, 12.4, 10.9 ps
   * - ``HB`` cells
     - 1,386
     - 1,470
   * - power at TT, workload run
     - 48.66 mW, clock 4.78 mW
     - 48.81 mW, clock 4.86 mW (both missed); spare leakage about 0.001 mW
   * - static IR drop
     - 1.61% VDD, 1.56% VSS
     - 1.61% VDD, 1.56% VSS
   * - wire, vias
     - 445,866 um, 784,624
     - 452,822 um (+1.6%), 795,942
   * - cells after synthesis
     - 72,794
     - 72,794
   * - placed logic cells, taps and fill aside
     - 77,877
     - 78,028 without the spares, 79,541 with them
   * - utilization with taps, floorplan and routed
     - 53.98%, 57.3%
     - 53.98% and 57.38% without the spares, 54.71% and 58.10% with them
   * - spare cells
     - none
     - 89 clusters, 1,513 cells, 205.0 um2; worst row site 18.9 um from a
       cluster (rule 21 um)
   * - time to build the block from synthesis to GDS
     - 22 min for the ECO on release 1.1's block (66 min for release 1.1's
       flow)
     - 64 min (release run signoff-15)

Three targets are missed and stay open: register skew at SS, clock power and
total power. Only the flow as released was run for them; the README's open
items give what is known of their causes.

Views
-----

The block's boundary is unchanged: the LEF abstract is identical to release
1.2's. The Liberty models are those of the rebuilt block, and the SCUTUM-ATTN
integration notes, sections Changes in release 2.0, Spare cells and Hand-off
views, give the changes, the spare cells and every view.
