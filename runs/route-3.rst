Routing with the balanced tree
==============================

route-3: detailed routing of route-1 continued
-----------------------------------------------

The global routes of route-1 (tree of cts-2) were routed again in their own
folder on 8 threads, this time without a stop after eleven passes. The
router repeated route-2 pass for pass (30,378, 5,834, 4,659 markers), so a
run at a fixed database repeats, and after pass 16 it had 444 markers left.
Pass 17 rose to 814 as the router changed its rip-up costs, and pass 22 left
409, of which 405 were one rule::

    [INFO DRT-0199]   Number of violations = 409.
    Viol/Layer          M4     M5     M6
    Metal Spacing        4      0      0
    Rect Only          114    285      6

The table of markers by rule, printed after every pass, shows that rect-only
markers on M4 and M5 made up 3,650 of the first pass's 30,378 and almost all
that was left after pass 10. M2 and M3, which carry most of the signal
wiring and have the same rule, had none. What M4 and M5 carry that the lower
layers do not is the clock trunks, whose rule doubled the wire width there
to 48 nm. The technology LEF allows only 24, 120 and 216 nm on M4 and M5, so
every widened wire that meets a via of the default width leaves a shape that
is not a rectangle. The run was stopped after pass 22, as it would not have
ended in time, and it left no database.

route-4: global routing of cts-3 with timing repair
----------------------------------------------------

``make global_route`` at commit 485b78f ran on the balanced tree. It ended
with no overflow after extra iterations, and setup and hold were repaired on
the global routes, with ``scan_en`` released for hold only::

    [INFO RSZ-0094] Found 24 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 2 buffers.
    [INFO RSZ-0051] Resized 5 instances: 2 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0046] Found 327 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 320 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure (global routes, SS and FF loaded)
     - route-1
     - route-4
   * - worst setup, core_clk (ps)
     - -27.2
     - 7.2
   * - setup TNS (ps)
     - -60.4
     - 0
   * - worst hold (ps)
     - -7.7
     - 2.9
   * - overflow
     - 0
     - 0
   * - M2 usage
     - 54.6%
     - 54.4%
   * - wire length (um)
     - 688,926
     - 690,808

route-5: detailed routing of route-4
------------------------------------

Detailed routing of route-4 started with the same widened trunks, now 449
of them, and showed the same pattern: 2,712 and 1,393 rect-only markers on
M4 and M5 after the first pass, 686 markers in all after pass 16 and 852
after pass 19. The trunk rule was changed to double spacing at the default
width (commit 007b637), and the tree and routing were built again in a
second folder from the stitched database (cts-4 onwards). route-5 ran beside
it as a fallback until the first pass of the new run had shown no rect-only
marker, and was then stopped. It left no database.

cts-4, route-6 to route-8: trunks at the default width
------------------------------------------------------

The tree of cts-4 is that of cts-3 with the spacing-only rule, and its
timing after the tree is the same (-40.6 ps at two clock-gate enables before
global routing). Global routing with repair (route-6) ended with no
overflow, +1.9 ps of setup and +2.8 ps of hold. The first pass of detailed
routing (route-7) left 23,817 markers (30,797 in route-5), none of them
rect-only::

    [INFO DRT-0199]   Number of violations = 23817.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0      0    359      0    134      0     14      0      1
    EOL                  0      0   1217      0    122      0     93      0     10      0      8      0
    Metal Spacing      150      0    507      0    963      0    509      0     83      0     27      0
    Recheck             17      0   4595      0   2934      0    716      0    123      0      8      0
    Short                0      2   1556     54    290     16    340     10     55      0     23      0
    eolKeepOut           0      0   7959      0    452      0    413      0     33      0     24      0


The router then needed six passes in 30 minutes on 8 threads::

    pass      0      1      2    3   4   5   6
    markers   23,817 2,743  1,773 30  2   2   0

route-7 then stopped in filler placement, which had no SLVT filler for the
gaps beside SLVT cells, before it had saved anything::

    [ERROR DPL-0050] No fillers found for SLVTN.

With the SLVT fillers added and the routes saved before filling
(commit 62aeae9), route-8 repeated route-7 pass for pass and wrote
``10_route.odb`` with no router marker, 519,405 um of signal wire and
997,486 vias.

eco-1: timing repair on the routed block
----------------------------------------

The extracted route-8 block had +43.6 ps of setup at SS and -7.7 ps of hold
at FF on 76 endpoints: write data of the ingress SRAM of slice 2, scan links
and north input registers. Hold repair inserted two buffers and stopped::

    eco before repair: worst setup 43.6 ps, worst hold -7.7 ps
    [INFO RSZ-0046] Found 76 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    eco: 133 cells added, resized or moved, 297 nets to route again

Detailed routing of the 297 nets then stopped with a segmentation fault
after a connectivity error on the port net ``kv_data[103]``::

    Error: checkConnectivity break, net kv_data[103]
    Segmentation fault

The repair is therefore off by default (``ECO_REPAIR=0``), and the routed
block of route-8 is the final one. The hold misses stay open in
``signoff/pending``.
