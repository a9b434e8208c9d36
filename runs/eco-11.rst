ECO stage stops by mode and corner
==================================

Up to eco-10 the ECO stage stopped on timing only when the worst slack over
both corners was below zero and below its value before repair. A slack that
fell but stayed met, a larger total negative slack (TNS) or one more failing
endpoint passed. The stage now measures six figures before and after repair,
prints them as a table in its log and stops on any that got worse, before
it writes ``6_final``. These runs repeat ``make check-eco`` on the routed
block of release 1.0 with the new rule and a fault that only the new rule
catches.

The rule
--------

The stage times the functional mode at SS and FF, and hold again with
``scan_en`` released, since that is how hold is repaired. Each of the
following is measured separately.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
   * - ``func``
     - SS, FF
     - setup, hold
   * - ``scan_en`` free
     - SS, FF
     - hold

For each figure the stage records the worst slack, the TNS and the number of
failing endpoints (slack below 0). An endpoint that fails in more than one
path group is counted once, at its worst slack. A figure is worse after
repair when one of these holds:

- its worst slack is more than 0.5 ps below the worst slack before repair,
  met or not,
- its TNS is below the TNS before repair by more than 0.5 ps for each
  endpoint that fails after repair,
- more endpoints fail than before.

Every reason is printed on its own line, such as ``eco: worst setup fell
from 53.1 to -11.9 ps (func SS)``, and the stage then stops. The false path
from ``scan_en``, which hold repair used to set only for itself, is now set
before the first measurement, so the figures with ``scan_en`` free are
measured the same way before and after repair. In every run below they
equal the ``func`` hold figures.

The tolerance
-------------

A path that repair did not touch still moves between the two extractions,
because the nets around it were routed again. To size the tolerance, the
slack of every endpoint was read from the routed block of signoff-8 and
from that run's ECO result (one slew buffer, two nets routed again), at
both corners, with ``find_timing_paths`` in an OpenROAD session of each.
Outside the softmax unit, which holds the buffered net, the largest
change was 0.40 ps for setup at SS, 0.25 ps for hold at SS, 0.18 ps for
setup at FF and 0.15 ps for hold at FF. The tolerance of 0.5 ps is just
above that, and it is a quarter of the 2 ps margin that hold repair aims
for.

In eco-11 below, the worst setup path at SS lost 0.34 ps without being
repaired. Its endpoint is
``u_output_stage/u_divide/g_stage[0].next_remainder[16]$_DFF_P_/D``, and
``report_checks`` on that run's two extractions shows all of the loss in the
capture clock: ``clkbuf_1_1_0_core_clk`` drives 18.50 fF instead of
18.84 fF, so its branch arrives 0.34 ps earlier. Before repair::

      18.84   26.82   23.55 1263.64 ^ clkbuf_1_1_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
                              53.08   slack (MET)

and after it::

      18.50   26.43   23.39 1263.48 ^ clkbuf_1_1_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
                              52.74   slack (MET)

Which rerouted wire took that coupling away was not traced.

Planted endpoint fault
----------------------

``ECO_TEST_FAULT=new_failing`` sources ``tests/cases/eco_new_failing.tcl``
after the repaired block has been extracted and its SPEF read. The block
must fail setup at SS before repair. The fault takes the passing SS setup
endpoints in order of slack and gives the last cell in front of each a late
data derate, until one more endpoint fails than before repair. Only a cell
whose output drives that endpoint alone is taken, so no other path changes,
and a derate that would lower the worst setup slack at FF is taken back.
Each slowed endpoint aims at half the TNS before repair, shared out over the
endpoints that must fail, so that the worst slack and the TNS stay above
their values before repair. The script checks this itself and stops if it
cannot arrange it. The derate changes the timing only, not the block, and
is applied at the point where the stage reads its figures after repair.

``make eco-stop-new-failing`` runs the stage on a copy of the setup plant
with this fault. It requires the endpoint message for ``func SS``, no
message about a worst slack or a TNS, and no ``6_final.odb``.

Runs
----

Every run used 4 threads, one at a time, with::

    make check-eco NUM_CORES=4 ECO_FROM=SIGNOFF8_BUILD/flow ECO_CHECK_DIR=SCRATCH/ecodemo

where ``SIGNOFF8_BUILD`` is the build folder of signoff-8, whose routed block
(``10_route.odb`` and its SPEF) was read in place, and ``SCRATCH`` is a
folder outside the repository. The plants and the stage were run from a
copy of the working tree whose ECO files had the checksums below. The whole target took 2 hours 28
minutes and passed::

    check-eco: both planted misses were repaired, and every fault stopped the stage

The hold plant swapped 30 cells to SLVT in one round (worst hold 1.4 ps to
-11.5 ps at FF, ten endpoints, the worst on an ingress SRAM write-data pin,
and one endpoint at -1.1 ps at SS). The setup plant needed eight rounds and
249 swaps to go from +53.1 ps to -17.8 ps, with one failing endpoint.

.. list-table::
   :header-rows: 1

   * - run
     - target
     - copy, fault
     - cells added or resized, nets routed again
     - markers by pass
     - result
     - time (min)
   * - eco-11
     - ``eco-repair-hold``
     - hold plant
     - 11, 22 (10 hold buffers, 1 slew buffer)
     - 104, 2, 1, 0
     - repaired, ``6_final`` written
     - 30.2
   * - eco-12
     - ``eco-stop-move-locked``
     - setup plant, ``move_locked``
     - not reached
     - not reached
     - ``eco: locked cell _01_ moved``
     - 2.9
   * - eco-13
     - ``eco-repair-setup``
     - setup plant
     - 1, 2 (and 2 Vt swaps)
     - 35, 1, 0
     - repaired, ``6_final`` written
     - 29.6
   * - eco-14
     - ``eco-stop-marker``
     - hold plant, ``marker``
     - 11, 22
     - 104 (one pass)
     - ``eco: detailed routing left 104 markers``
     - 20.4
   * - eco-15
     - ``eco-stop-worse-slack``
     - hold plant, ``worse_slack``
     - 11, 22 (and 265 Vt swaps)
     - 1572, 111, 55, 2, 0
     - three figures worse
     - 32.7
   * - eco-16
     - ``eco-stop-new-failing``
     - setup plant, ``new_failing``
     - 1, 2 (and 2 Vt swaps)
     - 35, 1, 0
     - one figure worse, failing endpoints
     - 30.3

The plants took 1.5 min (hold) and 0.8 min (setup). The router reported a
peak of 15.0 to 15.4 GB in every run that routed.

The table of eco-11 shows the hold repair kept every figure, with worst
setup at SS 0.34 ps lower, as traced above::

    mode          corner check worst_before worst_after tns_before tns_after failing_before failing_after  result
    func          SS     setup         53.1        52.7        0.0       0.0              0             0  kept
    func          SS     hold          -1.1         9.6       -1.1       0.0              1             0  kept
    func          FF     setup        222.4       222.3        0.0       0.0              0             0  kept
    func          FF     hold         -11.5         5.5      -59.2       0.0             10             0  kept
    scan_en free  SS     hold          -1.1         9.6       -1.1       0.0              1             0  kept
    scan_en free  FF     hold         -11.5         5.5      -59.2       0.0             10             0  kept

In eco-13 setup at SS went from -17.8 ps to +11.7 ps, and the other five
figures were the same to 0.1 ps. In eco-15 the worse-slack fault's swaps
gave three reasons on one figure::

    func          SS     setup         53.1       -11.9        0.0     -11.9              0             1  worse
    eco: worst setup fell from 53.1 to -11.9 ps (func SS)
    eco: total negative setup slack fell from 0.0 to -11.9 ps (func SS)
    eco: failing setup endpoints rose from 0 to 1 (func SS)
    Error: eco.tcl, 394 eco: 3 timing figures got worse in repair, 6_final not written

In eco-16 the fault slowed two endpoints to -4.4 ps each. The worst slack
and the TNS both improved against the figures before repair, so the earlier
rule, which stopped only on a worst slack below zero and below its value
before repair, would have written ``6_final``::

    eco_new_failing: u_key_unpack/u_core/u_payload/_4987_ derated by 1.313, setup at SS from 11.7 to -4.4 ps
    eco_new_failing: u_weighted_sum/u_accumulate/_3818_ derated by 1.622, setup at SS from 17.8 to -4.4 ps
    func          SS     setup        -17.8        -4.4      -17.8      -8.9              1             2  worse
    eco: failing setup endpoints rose from 1 to 2 (func SS)
    Error: eco.tcl, 394 eco: 1 timing figures got worse in repair, 6_final not written

The target's check that no worst slack or TNS message was printed was seen
to fail on the log of eco-15, and its endpoint pattern matches none of the
lines in the logs of eco-11 and eco-13.

.. list-table::
   :header-rows: 1

   * - file
     - md5
   * - ``flow/eco.tcl``
     - 5e0db63a69eeb724e3e41ec328d6649d
   * - ``flow/setup.tcl``
     - a58b6bdec2e8be09f6ad9dd5865cf768
   * - ``constraints/func.sdc``
     - de239d3dd89a61d18a369be7ea9c787b
   * - ``tests/cases/eco_plant.tcl``
     - c37cb8063579d2fe2f599e815d47432f
   * - ``tests/cases/eco_hold_plant.tcl``
     - 358af2e092b6944183879ccf72650d43
   * - ``tests/cases/eco_worse_slack.tcl``
     - b771bcc5aeee2296ba2c25b4e861af2c
   * - ``tests/cases/eco_new_failing.tcl``
     - 5aeea41b8fc89f0773a1a8890c724394

Open points
-----------

- The tolerance is only 0.16 ps above the largest drift seen on an
  untouched path (0.34 ps in eco-11). A repair that routes many nets next to
  the clock trunk could be stopped by extraction alone.
- The TNS rule and a met slack that falls by more than 0.5 ps were not seen
  to stop the stage on their own. eco-15 fired all three reasons on one
  figure.
- The new fault changes timing by a derate in the session and not by a
  change of the block, so it tests the comparison and not a repair.
- The stage still takes a Vt swap as no change of wiring. eco-15 began
  routing at 1,572 markers against 104 in eco-11 with the same added
  cells, as eco-9 did on route-10. The cause was not traced.
- Sign-off, DRC, LVS and antenna checks were not run on the repaired copies.
