Timing repair on the routed block
=================================

eco-2: the cause of the eco-1 crash
-----------------------------------

The ECO stage of eco-1 was run again on a copy of the route-8 block, with
the same repair (73 HB4 cells added, 133 cells added or moved, 297 nets
rerouted). It failed exactly as before, 34 minutes into detailed routing
on 3 threads. The first pass left far more markers than a routing of the
whole block from scratch (23,817 in route-7)::

    Completing 100% with 2455139 violations.
    Error: accumulator_data\[11\] 5 pin not visited #guides = 33
    ...
    Error: checkConnectivity break, net accumulator_data\[11\]
    ...
    Error: checkConnectivity break, net kv_data[103]
    (exit status 139)

The router reported 12,311 nets whose routes no longer reached all their
pins, and 39 nets with a broken connection. ``kv_data[103]`` was only the
first of the 39 to have a port, and the process died while the router was
printing it. That net's port and its one load (``hold35655/A``) were not
touched by the repair, and its guides were the same before and after
``global_route -end_incremental``.

The wires had been changed before the repair started. The stage extracted
the routed block in the same session, and extraction rewrites every wire in
its own order and drops the router's patches. The block had 9,987,327 wire
entries before ``extract_parasitics`` and 4,596,827 after it.
``kv_data[103]`` went from 55 entries to 22 and lost its M3 and M4 patches::

    before:  + ROUTED M2 ( 46737 143289 ) ( 46773 * )
             ...
             NEW M3 ( 46773 143289 ) RECT ( -9 -20 9 0 )
             NEW M4 ( 46773 143292 ) RECT ( 0 -12 55 12 )  ;
    after:   + ROUTED M5 ( 46764 150224 0 ) ( * 143292 ) VIA45 ( 46773 * ) VIA34 ( * 143289 ) VIA23
             ( 46737 * ) VIA12 ;

The detailed router then read these rewritten wires as the existing routes
of all 105,489 routed nets.

Fix
---

``flow/eco.tcl`` now extracts the routed block in a child session
(``ECO_EXTRACT=1``), which writes ``10_route.spef`` and exits. The repair
session only reads that SPEF, so its wires are the ones that the router
saved. The repair itself follows the usual ECO order:

1. Fillers are removed, and ``global_route -start_incremental`` is run.
2. Setup is repaired if it fails (SS is the worst corner). Hold is repaired
   with ``scan_en`` released (FF is the worst corner), as in global routing.
3. Every cell that repair did not add or resize is ``LOCKED`` during
   ``detailed_placement`` and is ``PLACED`` again after it. The stage stops
   if a locked cell moved. A swap between LVT and SLVT counts as unchanged,
   because the two flavours have the same footprint and pins.
4. Wires are destroyed only on nets that gained or lost a pin or have a pin
   on an added or resized cell. Then ``global_route -end_incremental`` and
   ``detailed_route`` are run.
5. The stage stops if the router leaves any marker. Otherwise the block is
   filled, ``global_connect`` is run, and the result is saved as
   ``11_eco.odb`` before extraction.
6. The result is extracted and timed. It becomes ``6_final`` only if no
   worst slack (setup, hold, hold with ``scan_en`` free) fell further
   below zero. If one did, the stage stops with an error.

``make BUILD_DIR=... ECO_REPAIR=1 NUM_CORES=2 .../6_final.odb`` was run on
a copy of the route-8 block. With the same repair, only 73 cells were
legalized (the 73 added buffers) and 144 nets were rerouted. No net lost a
pin, and four passes brought the markers to zero (149, 2, 2, 0)::

    [INFO DRT-0199]   Number of violations = 149.
    Viol/Layer          M2     M3     V3     M4     V4     M5     M6
    Short               19     40      0      3      1      5      1
    eolKeepOut          15     24      0      6      0      0      3
    ...
    [INFO DRT-0199]   Number of violations = 0.
    eco after repair: worst setup 43.6 ps, worst hold -2.8 ps, worst hold with scan_en free -2.8 ps

Hold at FF is still short at four endpoints, against 76 before the repair.
The worst is the ingress SRAM's write data again::

    u_kv_ingress/u_pool/g_slice[2].u_sram/u_macro/wdata_in[50] (fakeregfile_64x64)  301.6  298.8   -2.8 (VIOLATED)
    u_kv_ingress/u_key_queue/entry[357]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  243.0  242.0   -1.0 (VIOLATED)

Planted setup violation
-----------------------

``tests/cases/eco_plant.tcl`` copies the routed block and swaps the 21 SLVT
cells of the ten worst SS paths to LVT. It checks that no pin moved, so the
copy stays routed. Setup at SS fell from +43.6 to -21.3 ps, at
``u_softmax/u_adder/stage1_small[0]$_DFF_P_/D``. The stage repaired it with
three cells (one sized up and two swapped back to SLVT) and the same hold
buffers::

    [INFO RSZ-0094] Found 2 endpoints with setup violations.
        final | ... |    3.190 | ... | u_softmax/u_adder/stage1_small\[0\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
    eco: 74 cells added or resized, 148 nets to route again

Routing took four passes (169, 3, 2, 0 markers), and setup at SS came out
at +5.1 ps after extraction.

Results
-------

Both runs were made on 2 threads each, side by side. Each took 1 h 21 min,
of which 55 minutes were detailed routing and 17 minutes were pin access, and
each used up to 18.5 GB. The figures before repair come from the child
session's SPEF, and those after it from an extraction of the repaired block
(ps).

.. list-table::
   :header-rows: 1

   * - figure
     - route-8 block, before
     - route-8 block, after
     - planted copy, before
     - planted copy, after
   * - worst setup (SS)
     - 43.6
     - 43.6
     - -21.3
     - 5.1
   * - worst hold (SS and FF loaded)
     - -7.7
     - -2.8
     - -7.7
     - -2.8
   * - worst hold, ``scan_en`` free
     - -7.7
     - -2.8
     - -7.7
     - -2.8
   * - markers after the first pass
     - 2,455,139 (old stage)
     - 149
     - 
     - 169
   * - markers at the end
     - crash
     - 0
     - 
     - 0
   * - hold endpoints below 0
     - 76
     - 4
     - 76
     - not counted

Open points
-----------

- Hold repair reports two buffers (RSZ-0032), but 73 new HB4 cells are in
  the database afterwards. Its own final estimate is -18.4 ps at
  ``u_weighted_sum/entry_alpha[43]$_DFF_P_/SI``, worse than the -7.7 ps it
  started from. Only the extraction after routing decides, and the stage
  fails if hold got worse.
- In a fresh session, ``global_route -start_incremental`` does not know the
  usage of the routed nets (0.5% on M2 in its report). The new guides are
  therefore laid without the real congestion.
- The detailed router assigns tracks for every net that has guides (440,798
  vertical wires), and each pass visits the whole block. One pass took 27
  minutes on 2 threads, however few nets changed.
- The child session also reads both corners' Liberty files, which it does
  not need for extraction.
- The stage's own stops (a marker left, a locked cell moved, a slack that
  got worse) were not seen to fail on a bad input. Neither run reached them.
- The stage was not run on 4 threads, and its time there was not measured.
- Sign-off was not run on either result, and neither were LVS, antenna
  checks and the GDS.
