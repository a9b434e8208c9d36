Global routing
==============

Global routing (``make global_route``) ran on the cts-2 database with signal
routing on M2 to M7 and clock nets on M4 to M7. M2 and M3 keep half of their
tracks for pin access (adjustment 0.5) and M4 to M7 keep 30%. It took 1 min
36 s and ended with no overflow after three extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              478501        261145           54.58%             0 /  0 /  0
    M3              674893        283758           42.04%             0 /  0 /  0
    M4              700509        212569           30.34%             0 /  0 /  0
    M5              718748         78236           10.89%             0 /  0 /  0
    M6              530632         73804           13.91%             0 /  0 /  0
    M7              539756          1616            0.30%             0 /  0 /  0
    Total          3643039        911128           25.01%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 688926 um

Timing from the global routes, with both corners loaded::

    group            worst_ps     tns_ps  failing endpoints
    core_clk            -27.2      -60.4        3     25763
    input               118.3        0.0        0       343
    output              172.1        0.0        0        92
    sram_read           600.9        0.0        0      5760
    sram_write          201.6        0.0        0       772

The three setup misses are clock-gating checks. The worst runs from
``u_key_unpack/u_core/channel[3]`` (clocked at 412 ps) to the enable of
``u_key_unpack/u_core/u_payload/u_high_gate``, whose clock pin sits high in
the tree at 222 ps, so the path loses 190 ps of latency difference. The hold
misses in the functional constraints are scan links (SI pins) of up to
7.7 ps, with a TNS of 56 ps, at both corners. The SI arcs stay timed with
``scan_en`` held low, so these are also the shift-mode misses.

The block was judged routable, since nothing overflowed and the upper layers
are barely used, and was passed to detailed routing without a repair at
this stage.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (placement estimate)
     - global route
   * - worst setup, core_clk (ps)
     - 13.7
     - -27.2
   * - setup TNS (ps)
     - 0
     - -60.4
   * - worst hold, functional (ps)
     - not reported
     - -7.7
   * - overflow
     - not run
     - 0

Detailed routing
----------------

Detailed routing (``make route``) ran on 7 threads from the global routes,
with 24 passes allowed. Pin access and track assignment took about 15
minutes. The first pass left 30,378 violations in 11.5 minutes, and the
later passes cut them by a tenth or less each::

    [INFO DRT-0199]   Number of violations = 30378.
    [INFO DRT-0267] cpu time = 01:16:51, elapsed time = 00:11:30, memory = 14471.66 (MB), peak = 15082.11 (MB)
    [INFO DRT-0199]   Number of violations = 5834.
    [INFO DRT-0267] cpu time = 01:22:39, elapsed time = 00:12:25, memory = 14609.57 (MB), peak = 15693.36 (MB)

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - violations
     - 30,378
     - 5,834
     - 4,659
     - 1,827
     - 1,390
     - 1,190
     - 1,003
     - 884
     - 806
     - 748
     - 675
   * - minutes
     - 11.5
     - 12.4
     - 9.5
     - 5.5
     - 3.5
     - 3.4
     - 3.2
     - 2.6
     - 2.4
     - 2.3
     - 2.3

From pass 6 on, each pass removed 8 to 16% of what was left in about
2.5 minutes, which would have needed another 30 passes or more. The run was
stopped before its end, so no routed database, DEF or GDS was written, and
the router's violation report with the rule of each marker was lost with it.
The block therefore stops at global routing.

Diagnosis and next steps
------------------------

The router was not told where the markers lie, so the following is inferred
from the design and not read from a report. Hold repair added about 9,800
cells (9,218 of them HB delay cells) to a block of 89,672 synthesized cells,
mostly on scan links and SRAM inputs, and each adds two pins to the crowded
M1 and M2 layers. Most of them answer the 130 ps of register skew at SS,
which comes from the deep gated branches of the tree (``cts-1.rst``). The
next run should therefore:

* balance the gated branches of the tree, and order each scan chain within
  a branch where it can, then count the hold cells that remain,
* run the router with ``-drc_report_iter_step`` so that a stopped run still
  leaves its markers, and judge the layers and rules before changing the
  global-route adjustments,
* start detailed routing with at least two hours before it is needed. The
  pass limit in ``flow/route.tcl`` is back at the router's default of 64.

Not run
-------

Filler insertion, the routed database (``6_final.odb``), its DEF and GDS,
extraction and the routed timing at SS and FF (``flow/final_report.tcl``)
were not reached, nor the SPEF path of ``scripts/clock_tree_report.tcl``.

The stream-out script (``flow/gds.py``) was tried on a DEF written from the
global-route database, which has cells and the power grid but no signal
wires. It found the LEF files by full path, merged the LVT and SLVT cell GDS,
and wrote a 225.612 x 150.390 um top cell::

    gds: 16 via cells from the DEF
    gds: fakeregfile_64x64 streamed as an empty cell (abstract only)
    gds: fakeram7_256x32 streamed as an empty cell (abstract only)
    gds: fakeram_256x128 streamed as an empty cell (abstract only)
    gds: fakeregfile_128x64 streamed as an empty cell (abstract only)

The SRAMs have no GDS in the platform, so they stay empty cells in the
stream and every layout check sees only their abstract. That trial file is
not a deliverable.
