ECO stage on planted faults
===========================

Until these runs the ECO stage had repaired a planted setup miss only on the
16-lane block (eco-2), and none of its stops had been seen to fire. ``make
check-eco`` now runs it on copies of the route-10 block, the routed 8-lane
block that eco-4 started from. Two copies carry a planted timing miss, which
the stage must repair to a met slack. Three carry a fault, and each fault
must stop the stage with its own message before it writes ``6_final``.

.. list-table::
   :header-rows: 1

   * - run
     - copy
     - fault
     - required result
   * - eco-5
     - setup plant
     - none
     - every slack after repair at or above 0
   * - eco-6
     - hold plant
     - none
     - every slack after repair at or above 0
   * - eco-7
     - hold plant
     - ``marker``
     - ``eco: detailed routing left N markers``
   * - eco-8
     - setup plant
     - ``move_locked``
     - ``eco: locked cell NAME moved``
   * - eco-9
     - hold plant
     - ``worse_slack``
     - ``eco: worst setup fell from A to B ps``

Planted misses
--------------

``tests/cases/eco_plant.tcl`` swaps the SLVT cells of the worst SS paths to
LVT. On the 8-lane block the ten worst paths held too few of them: all 15
swapped still left +22.1 ps. The script now doubles the number of paths each
round until setup is 10 ps short, and round 8 did it::

    eco_plant: worst setup before 51.3 ps
    eco_plant: round 1 swapped 15 cells on 10 paths, worst setup 22.1 ps
    eco_plant: round 6 swapped 13 cells on 320 paths, worst setup 16.7 ps
    eco_plant: round 8 swapped 204 cells on 1280 paths, worst setup -12.2 ps
    eco_plant: 248 cells swapped from SLVT to LVT, worst setup after -12.2 ps

One endpoint fails, the enable of a key unpacker clock gate
(``u_key_unpack/u_core/u_payload/u_low_gate/u_icg/ENA``).

``tests/cases/eco_hold_plant.tcl`` does the reverse at FF. The LVT cells of
the ten shortest paths, hold buffers and launching flops included, are
swapped to SLVT, with the same rounds until hold is 5 ps short. The capturing
flop keeps its master, and so do the dont_touch port buffers (ODB-0368
stopped a first attempt on ``input19652``). One round of 36 cells was
enough::

    eco_hold_plant: worst hold before 2.0 ps
    eco_hold_plant: round 1 swapped 36 cells on 10 paths, worst hold -5.2 ps
    u_output_stage/u_fifo/g_beat[0].stored[6]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  237.6  232.4   -5.2 (VIOLATED)
    u_output_stage/u_fifo/g_beat[0].stored[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  233.0  227.9   -5.1 (VIOLATED)

Ten output FIFO endpoints fail. A trial with three rounds reached only
-5.7 ps, since the shortest paths have no LVT cells left after the first.
Both scripts check that no pin moved in a swap, so the copies stay routed.

Repair of the plants
--------------------

The stage repaired the setup plant (eco-5) with two swaps back to SLVT::

    eco before repair: worst setup -12.2 ps, worst hold 2.0 ps, worst hold with scan_en free 2.0 ps
    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    eco: 1 cells added or resized, 2 nets to route again
    eco after repair: worst setup 10.2 ps, worst hold 2.0 ps, worst hold with scan_en free 2.0 ps

The one added cell is the slew buffer of eco-4, which every repair here
inserted again (36 slew and capacitance violations before repair, 0 after). The
hold plant (eco-6) got eleven delay cells::

    eco before repair: worst setup 51.3 ps, worst hold -5.2 ps, worst hold with scan_en free -5.2 ps
    [INFO RSZ-0046] Found 10 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 11 hold buffers.
    eco: 12 cells added or resized, 24 nets to route again
    [INFO DRT-0199]   Number of violations = 25.
    [INFO DRT-0199]   Number of violations = 0.
    eco after repair: worst setup 51.3 ps, worst hold 4.0 ps, worst hold with scan_en free 4.0 ps

Both wrote ``6_final.odb``. The slack lines after repair are checked by a
pattern that takes no minus sign. It was seen to fail on the two lines before
repair above, with ``before`` replaced by ``after``.

Stops
-----

``ECO_TEST_FAULT`` names the fault, and without it none is planted. The
stage also stops on an unknown name and on a block with nothing to repair,
but neither of these two stops was run.

``move_locked`` moves the first locked cell by one site (54 database units)
after ``detailed_placement``. eco-8 stopped before routing::

    eco: test fault moves _01_ by 54
    Error: eco.tcl, 201 eco: locked cell _01_ moved

``marker`` ends detailed routing after its first pass. The first try with
``-droute_end_iter 1`` started a second pass (``Start 1st optimization
iteration``), which in eco-6 had cleared all markers, so that run was stopped
and the fault now passes 0. eco-7 then stopped with the router's own markers::

    eco: test fault marker
    eco: 12 cells added or resized, 24 nets to route again
    [INFO DRT-0199]   Number of violations = 25.
    Viol/Layer          M2     M3
    EOL                  1      0
    Metal Spacing        2      1
    Short                7      5
    eolKeepOut           6      3
    eco: 25 routing markers
    Error: eco.tcl, 254 eco: detailed routing left 25 markers (build/ecodemo/marker/reports/11_eco_drc.rpt)

``worse_slack`` sources ``tests/cases/eco_worse_slack.tcl`` after the repair.
It swaps the SLVT cells of the worst SS paths to LVT, in the same rounds as
the setup plant, until the estimate is 10 ps below zero and below the slack
before repair. The swaps keep the footprint, so the stage routes the same 24
nets as in eco-6. eco-9 routed to 0 markers, was extracted and then
stopped::

    eco_worse_slack: 258 cells swapped, worst setup estimate -12.2 ps against -10.0 ps
    [INFO DRT-0199]   Number of violations = 1502.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    eco after repair: worst setup -3.0 ps, worst hold 4.0 ps, worst hold with scan_en free 4.0 ps
    Error: eco.tcl, 290 eco: worst setup fell from 51.3 to -3.0 ps

None of the three wrote ``6_final.odb``.

Changes to the stage
--------------------

The repaired databases are now written by ``write_block``, which stops on
any supply pin that is not on VDD or VSS. The stage used to connect supplies
only after filling, and the database of eco-4 before filling still had VDD
and VSS of its slew buffer open::

    open u_softmax/u_multiplier/load_slew32090 BUFx24_ASAP7_75t_L VDD
    open u_softmax/u_multiplier/load_slew32090 BUFx24_ASAP7_75t_L VSS

``connect_supplies`` is therefore run after routing, before each write, and
the path without repair checks the routed block's supply pins before it
copies it. The marker count used to be 0 when the router's report was
missing, and a report left by an earlier run could be read. The report is
now deleted before routing, and a missing report stops the stage.

Results
-------

Every run used 4 threads, two at a time, on a copy of
``build/flow5/10_route.odb`` (route-10) and its SPEF. Slack before repair
comes from the stage's own extraction of the copy, and slack after it from
the extraction of the repaired copy, with SS and FF loaded (ps).

.. list-table::
   :header-rows: 1

   * - figure
     - eco-5
     - eco-6
     - eco-7
     - eco-8
     - eco-9
   * - worst setup before
     - -12.2
     - 51.3
     - 51.3
     - -12.2
     - 51.3
   * - worst hold before
     - 2.0
     - -5.2
     - -5.2
     - 2.0
     - -5.2
   * - cells added or resized, nets routed again
     - 1, 2
     - 12, 24
     - 12, 24
     - not reached
     - 12, 24
   * - markers by pass
     - 48, 0
     - 25, 0
     - 25 (one pass)
     - not reached
     - 1502, 70, 20, 0
   * - worst setup after
     - 10.2
     - 51.3
     - not reached
     - not reached
     - -3.0
   * - worst hold after
     - 2.0
     - 4.0
     - not reached
     - not reached
     - 4.0
   * - result
     - 6_final written
     - 6_final written
     - stopped, markers
     - stopped, cell moved
     - stopped, setup fell
   * - run time (min)
     - 41.9
     - 43.0
     - 22.8
     - 4.4
     - 39.1

The planting scripts took 1.2 min (setup) and 1.8 min (hold). In a repair
run the extraction session took about 2.5 min, pin access 8 to 9 min and
each routing pass 11 to 14 min, and the session peaked at 15.5 GB.

The plants were made by hand with the commands of the ``eco-plant-setup``
and ``eco-plant-hold`` targets. The stage runs were then made with::

    make -j2 check-eco NUM_CORES=4 ECO_FROM=build/flow5 -o eco-plant-setup -o eco-plant-hold

and eco-7 alone with ``make eco-stop-marker`` and the same settings, after
the fault's change to one pass. A first start of that run was stopped in its
first pass to leave memory for another session on the machine. The scripts
are those of the commit that adds this record. Their checksums when the runs
were made:

.. list-table::
   :header-rows: 1

   * - file
     - md5
   * - ``flow/eco.tcl`` (eco-5, eco-6, eco-8, eco-9)
     - 1aefdbc0bcc587a369645da653065e2a
   * - ``flow/eco.tcl`` (eco-7)
     - 57fc2d7ed166cd40e0784882f14762a6
   * - ``flow/setup.tcl``
     - a58b6bdec2e8be09f6ad9dd5865cf768
   * - ``tests/cases/eco_plant.tcl``
     - c37cb8063579d2fe2f599e815d47432f
   * - ``tests/cases/eco_hold_plant.tcl``
     - 358af2e092b6944183879ccf72650d43
   * - ``tests/cases/eco_worse_slack.tcl``
     - b771bcc5aeee2296ba2c25b4e861af2c

The two versions of ``flow/eco.tcl`` differ only in the marker fault's pass
count and its comment.

Open points
-----------

- ``make check-eco`` was not run in one piece from the plants on, and the
  repair runs used the earlier ``flow/eco.tcl`` above.
- Hold repair releases ``scan_en`` and sets a false path from it, and, as
  the script reads, that false path is still in force when the stage
  measures slack after repair.
  Paths from ``scan_en`` are therefore timed before repair and not after, so
  the figures "with scan_en free" are not measured the same way.
- The stage takes a swap between Vt flavours as no change and keeps its
  wires. eco-9, with 258 such swaps, still began routing at 1,502 markers
  against 25 in eco-6 with the same added cells. Where these markers lay,
  and why, was not traced.
- The estimate after the worse-slack swaps was -12.2 ps, and extraction after
  routing gave -3.0 ps. Repair warns ``EST-0027 no estimated parasitics.
  Using wire load models.``, which suggests that the nets it creates are
  timed on wire load models until the final extraction. This was not
  checked further.
- The slack stop compares the worst slack only. A slack that falls but stays
  at or above 0, or a total that grows while the worst improves, passes.
- The marker fault relies on the first pass leaving markers. It left 25 in
  eco-7, as the first pass of eco-6 did, but a repair that the router
  finishes in one pass would make eco-7 fail.
- Sign-off, DRC, LVS and antenna checks were not run on the repaired copies.
