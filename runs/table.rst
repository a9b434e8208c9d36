Flow runs
=========

Every run is at SS with 5% OCV and 35 ps of setup uncertainty, with ideal
clocks up to placement and propagated clocks from the clock tree on. Hold is
the worst of SS and FF with both corners loaded. The macros have a typical
view only, so all slack figures are estimates. Area is the placed cell and
macro area, and utilization counts cells, taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - cells (synthesis)
     - die (um)
     - worst core_clk slack (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - utilization
   * - place-1
     - detailed placement
     - 87,927
     - 224.370 x 149.580
     - -11.0
     - -21.6
     - not run
     - not run
     - not run
     - 18,600
     - 57%
   * - place-2
     - detailed placement
     - 89,645
     - 225.612 x 150.390
     - 74.4
     - 0
     - not run
     - not run
     - not run
     - 18,766
     - 57%
   * - place-3
     - detailed placement
     - 89,672
     - 225.612 x 150.390
     - 88.4
     - 0
     - not run
     - not run
     - not run
     - 18,767
     - 57%
   * - place-4
     - detailed placement
     - 89,672
     - 225.612 x 150.390
     - 120.7
     - 0
     - not run
     - not run
     - not run
     - 18,772
     - 57%
   * - ci-1
     - global placement without timing weights, early sign-off PASS
     - 89,672
     - 225.612 x 150.390
     - not reported
     - not reported
     - not run
     - not run
     - not run
     - not reported
     - 54% at the floorplan
   * - ci-2
     - global placement without timing weights, early sign-off PASS
     - 89,672
     - 225.612 x 150.390
     - not reported
     - not reported
     - not run
     - not run
     - not run
     - not reported
     - 54% at the floorplan
   * - stitch-1
     - scan chains stitched
     - 89,672
     - 225.612 x 150.390
     - not reported
     - not reported
     - not run
     - not run
     - not run
     - 18,232
     - 55.5%
   * - cts-1
     - clock tree, stopped in hold repair
     - 89,672
     - 225.612 x 150.390
     - not reported
     - not reported
     - -157.0
     - not run
     - not run
     - not reported
     - not reported
   * - cts-2
     - clock tree, setup and hold repair
     - 89,672
     - 225.612 x 150.390
     - 13.7
     - 0
     - -34.4 (SE pins)
     - not run
     - not run
     - 19,574
     - 59.5%
   * - route-1
     - global route
     - 89,672
     - 225.612 x 150.390
     - -27.2
     - -60.4
     - -7.7
     - 0
     - not run
     - 19,574
     - 59.5%
   * - route-2
     - detailed route, stopped after pass 10 of 24
     - 89,672
     - 225.612 x 150.390
     - not reported
     - not reported
     - not reported
     - 0
     - 675 router markers
     - 19,574
     - 59.5%
   * - cts-3
     - clock tree balanced by measurement, setup and hold repair
     - 89,672
     - 225.612 x 150.390
     - -40.6
     - -55.3
     - -35.6 (SE pins, input registers)
     - not run
     - not run
     - 19,781
     - 60%
   * - route-3
     - detailed route of route-1 again, stopped after pass 22
     - 89,672
     - 225.612 x 150.390
     - not reported
     - not reported
     - not reported
     - 0
     - 409 router markers (405 rect-only)
     - 19,574
     - 59.5%
   * - route-4
     - global route of cts-3 with repair
     - 89,672
     - 225.612 x 150.390
     - 7.2
     - 0
     - 2.9
     - 0
     - not run
     - not reported
     - not reported
   * - route-5
     - detailed route of route-4, stopped after pass 19
     - 89,672
     - 225.612 x 150.390
     - not reported
     - not reported
     - not reported
     - 0
     - 852 router markers (mostly rect-only)
     - not reported
     - not reported
   * - cts-4
     - cts-3 with spacing-only trunk rule
     - 89,672
     - 225.612 x 150.390
     - -40.6
     - -55.3
     - -35.6 (SE pins, input registers)
     - not run
     - not run
     - 19,781
     - 60%
   * - route-6
     - global route of cts-4 with repair
     - 89,672
     - 225.612 x 150.390
     - 1.9
     - 0
     - 2.8
     - 0
     - not run
     - not reported
     - not reported
   * - route-7
     - detailed route of route-6, stopped in filler placement
     - 89,672
     - 225.612 x 150.390
     - not reported
     - not reported
     - not reported
     - 0
     - 0 router markers after pass 6
     - not reported
     - not reported
   * - route-8
     - detailed route of route-6, routed block saved
     - 89,672
     - 225.612 x 150.390
     - 43.6 (extracted)
     - 0
     - -7.7 at FF (extracted)
     - 0
     - 0 router markers
     - 19,683 (cells 15,306, macros 4,377)
     - 59.9%
   * - eco-1
     - timing repair on route-8, routing crashed
     - 89,672
     - 225.612 x 150.390
     - 43.6
     - 0
     - -7.7 at FF
     - not run
     - not run
     - not reported
     - not reported
   * - signoff-1
     - whole sign-off on route-8, DEF after extraction
     - 89,672
     - 225.612 x 150.390
     - 43.6
     - 0
     - -7.7 at FF
     - 0
     - routing 31,146 markers, DRC 24,511
     - 19,683
     - 59.9%
   * - signoff-2
     - whole sign-off, routing passed, stale GDS
     - 89,672
     - 225.612 x 150.390
     - 43.6
     - 0
     - -7.7 at FF
     - 0
     - 0 router markers; GDS stale
     - 19,683
     - 59.9%
   * - signoff-3
     - whole sign-off, SIGNOFF OPEN
     - 89,672
     - 225.612 x 150.390
     - 43.6
     - 0
     - -7.7 at FF, 38 endpoints
     - 0
     - 0 (DRC on 74 of 368 windows)
     - 19,683
     - 59.9%
   * - place-5
     - detailed placement, 8 lanes, abandoned (flop names)
     - 73,269
     - 208.602 x 139.050
     - 98.0
     - 0
     - not run
     - not run
     - not run
     - not reported
     - 53.89% at the floorplan
   * - cts-5
     - clock tree, abandoned with place-5
     - 73,269
     - 208.602 x 139.050
     - 16.1
     - 0
     - 10 hold buffers, not met
     - not run
     - not run
     - not reported
     - not reported
   * - place-6
     - detailed placement, 8 lanes
     - 72,786
     - 208.170 x 138.780
     - 74.6
     - 0
     - not run
     - not run
     - not run
     - not reported
     - 53.98% at the floorplan
   * - cts-6
     - clock tree with repair
     - 72,786
     - 208.170 x 138.780
     - 14.9
     - 0
     - +5.0 (estimate)
     - not run
     - not run
     - not reported
     - not reported
   * - route-9
     - global routing with repair
     - 72,786
     - 208.170 x 138.780
     - 4.7
     - 0
     - +13.4 at SS and FF (estimate)
     - 0
     - not run
     - not reported
     - not reported
   * - route-10
     - detailed routing
     - 72,786
     - 208.170 x 138.780
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router markers
     - not reported
     - not reported
   * - eco-3
     - ECO stage on route-10, nothing repaired
     - 72,786
     - 208.170 x 138.780
     - 51.3
     - 0
     - +2.0 at FF
     - 0
     - 0
     - 12,635
     - 60.9%
   * - signoff-4
     - whole sign-off on eco-3, SIGNOFF FAIL
     - 72,786
     - 208.170 x 138.780
     - 51.3
     - 0
     - +2.0 at FF
     - 0
     - 0 (DRC on 59 of 294 windows); 36 pins over slew at FF
     - 12,635
     - 60.9%
   * - eco-4
     - ECO stage with slew repair on route-10
     - 72,786
     - 208.170 x 138.780
     - 51.3
     - 0
     - +2.0 at FF
     - 0
     - 0 router markers, 0 slew violations
     - not reported
     - not reported
   * - signoff-5
     - whole sign-off on eco-4, FAIL on stale pending rows
     - 72,786
     - 208.170 x 138.780
     - 51.3
     - 0
     - +2.0 at FF
     - 0
     - 0 (DRC on 59 of 294 windows)
     - 12,635
     - 60.9%
   * - signoff-6
     - whole sign-off on eco-4, SIGNOFF PASS
     - 72,786
     - 208.170 x 138.780
     - 51.3
     - 0
     - +2.0 at FF
     - 0
     - 0 (DRC on 59 of 294 windows)
     - 12,635
     - 60.9%
   * - cts-7
     - clock tree as cts-6, on its stitched block
     - 72,786
     - 208.170 x 138.780
     - not reported
     - not reported
     - 8,895 endpoints repaired, 8,399 delay cells
     - not run
     - not run
     - not reported
     - 60% (estimate)
   * - cts-8
     - clock tree, chains linked by leaf
     - 72,786
     - 208.170 x 138.780
     - not reported
     - not reported
     - 2,808 endpoints repaired, 2,975 delay cells
     - not run
     - not run
     - not reported
     - not reported
   * - cts-9
     - clock tree, every ungated leaf balanced, stopped
     - 72,786
     - 208.170 x 138.780
     - not run
     - not run
     - repair_design crashed (signal 11)
     - not run
     - not run
     - not reported
     - not reported
   * - cts-10
     - clock tree, SRAMs clocked 40 ps early
     - 72,786
     - 208.170 x 138.780
     - not reported
     - not reported
     - 2,081 endpoints, 1,300 delay cells
     - not run
     - not run
     - not reported
     - not reported
   * - cts-11
     - clock tree, builder's delay buffers removed
     - 72,786
     - 208.170 x 138.780
     - not reported
     - not reported
     - 3,319 endpoints, 3,150 delay cells; skew 173.8 ps
     - not run
     - not run
     - 16,268
     - 58% (estimate)
   * - eco-5 to eco-9
     - ECO stage on planted misses and faults (``eco-5.rst``)
     - 72,786
     - 208.170 x 138.780
     - +10.2 after the setup plant
     - 0
     - +4.0 after the hold plant
     - 0
     - 0 markers where repaired
     - not reported
     - not reported
   * - place-7
     - detailed placement (signoff-7)
     - 72,786
     - 208.170 x 138.780
     - 74.6
     - 0
     - not run
     - not run
     - not run
     - not reported
     - 53.98% at the floorplan
   * - cts-12
     - clock tree, chains by leaf (signoff-7)
     - 72,786
     - 208.170 x 138.780
     - 12.0
     - 0
     - 3,107 delay cells
     - not run
     - not run
     - 16,285
     - 58% (estimate)
   * - route-11
     - global routing with repair (signoff-7)
     - 72,786
     - 208.170 x 138.780
     - 6.2
     - 0
     - +14.6 at SS and FF (estimate), 1,645 delay cells
     - 0
     - not run
     - not reported
     - not reported
   * - route-12
     - detailed routing (signoff-7)
     - 72,786
     - 208.170 x 138.780
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router markers
     - not reported
     - not reported
   * - eco-10
     - ECO stage, one slew buffer (signoff-7)
     - 72,786
     - 208.170 x 138.780
     - 53.1
     - 0
     - +1.4 at FF
     - 0
     - 0 router markers
     - not reported
     - not reported
   * - signoff-7
     - whole clean run, SIGNOFF FAIL on the committed views only
     - 72,786
     - 208.170 x 138.780
     - 53.1
     - 0
     - +1.4 at FF
     - 0
     - 0 (DRC on 59 of 294 windows)
     - 11,955 cells, 4,377 macros
     - 58.5%
   * - signoff-8
     - release run at 9f26775 from a clean checkout, SIGNOFF PASS
     - 72,786
     - 208.170 x 138.780
     - 53.1
     - 0
     - +1.4 at FF
     - 0
     - 0 (DRC on 59 of 294 windows)
     - 11,955 cells, 4,377 macros
     - 58.5%
   * - signoff-9
     - second make signoff --release at 9f26775 on signoff-7's build, nothing rebuilt, SIGNOFF PASS
     - 72,786
     - 208.170 x 138.780
     - 53.1
     - 0
     - +1.4 at FF
     - 0
     - 0 (DRC on 59 of 294 windows)
     - 11,955 cells, 4,377 macros
     - 58.5%
   * - eco-11 to eco-16
     - ECO stage on planted misses and faults of signoff-8's routed block, stops by mode and corner (``eco-11.rst``)
     - 72,786
     - 208.170 x 138.780
     - +11.7 after the setup plant
     - 0
     - +5.5 after the hold plant
     - 0
     - 0 markers where repaired
     - not reported
     - not reported
   * - cts-13 to cts-21
     - clock tree step trials on signoff-8's stitched block (``cts-13.rst``)
     - 72,786
     - 208.170 x 138.780
     - 19.4 to 23.9
     - 0
     - 1,453 to 2,159 endpoints repaired
     - not run
     - not run
     - not reported
     - not reported
   * - cts-22
     - clock tree, branches balanced, chains by branch (signoff-10)
     - 72,786
     - 208.170 x 138.780
     - 20.9
     - 0
     - 875 delay cells, 45 of them balance cells
     - not run
     - not run
     - not reported
     - not reported
   * - route-13
     - global routing with repair, 8 ps hold margin (signoff-10)
     - 72,786
     - 208.170 x 138.780
     - 36.7
     - 0
     - +8.0 (estimate), 511 delay cells
     - 0
     - not run
     - not reported
     - not reported
   * - route-14
     - detailed routing (signoff-10)
     - 72,786
     - 208.170 x 138.780
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router markers
     - not reported
     - not reported
   * - eco-17
     - ECO stage, nothing to repair (signoff-10)
     - 72,786
     - 208.170 x 138.780
     - 88.9
     - 0
     - +1.2 at FF
     - 0
     - 0 router markers
     - not reported
     - not reported
   * - signoff-10
     - recording run of release 1.1 on its build, SIGNOFF PASS
     - 72,786
     - 208.170 x 138.780
     - 88.9
     - 0
     - +1.15 at FF
     - 0
     - 0 (DRC on 59 of 294 windows)
     - 11,625 cells, 4,377 macros
     - 57.3%
   * - signoff-11
     - release run at d8185fd from a clean checkout, SIGNOFF PASS
     - 72,786
     - 208.170 x 138.780
     - 88.9
     - 0
     - +1.15 at FF
     - 0
     - 0 (DRC on 59 of 294 windows)
     - 11,625 cells, 4,377 macros
     - 57.3%
   * - eco-r16-1
     - reset order ECO, stopped by its own moved-cell check (fill put back a row off)
     - 72,794
     - 208.170 x 138.780
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - eco-r16-2
     - reset order ECO, routed after one DRT-1231 retry, stopped in fill
     - 72,794
     - 208.170 x 138.780
     - not run
     - not run
     - not run
     - not run
     - 0 (router)
     - not run
     - not run
   * - eco-r16-3
     - reset order ECO, cells on fill of their width; hold missed at FF
     - 72,794
     - 208.170 x 138.780
     - 88.9
     - 0
     - -12.2 at FF (views)
     - 0
     - 0 (router)
     - 11,626 cells, 4,377 macros
     - 57.3%
   * - eco-r16-4
     - reset order ECO of release 1.2 (signoff-12)
     - 72,794
     - 208.170 x 138.780
     - 88.9
     - 0
     - +1.15 at FF
     - 0
     - 0 (router)
     - 11,626 cells, 4,377 macros
     - 57.3%
   * - signoff-12
     - recording run of the ECO configuration on the ECO block, SIGNOFF PASS
     - 72,794
     - 208.170 x 138.780
     - 88.9
     - 0
     - +1.15 at FF
     - 0
     - 0 (DRC on the sampled windows)
     - 11,626 cells, 4,377 macros
     - 57.3%
   * - signoff-13
     - release run of release 1.2 at 88750ec from a clean checkout, SIGNOFF PASS for both configurations
     - 72,794
     - 208.170 x 138.780
     - 88.9
     - 0
     - +1.15 at FF
     - 0
     - 0 (DRC on the sampled windows)
     - 11,626 cells, 4,377 macros
     - 57.3%
   * - spares-1
     - spare clusters on the floorplan, 88 clusters at pitch 26 um, rule 24 um
     - 72,794
     - 208.170 x 138.780
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 202.7 um2 of spares
     - 1.87% spare share
   * - spares-3
     - spare clusters after review, 89 clusters, rule 21 um; placed and checked
     - 72,794
     - 208.170 x 138.780
     - 83.0 (placement)
     - 0
     - not run
     - not run
     - not run
     - 205.0 um2 of spares
     - 1.90% spare share
   * - route-15
     - release 2.0 block routed, ECO stage repairing only misses
     - 72,794
     - 208.170 x 138.780
     - 63.8
     - 0
     - +2.2 (flow, SS and FF)
     - 0
     - 0 (router)
     - 11,640 cells, 205 spares, 4,377 macros
     - 58.1%
   * - eco-18
     - ECO stage repairing setup to 90 ps
     - 72,794
     - 208.170 x 138.780
     - 91.4
     - 0
     - +2.2 (flow, SS and FF)
     - 0
     - 0 (router)
     - 11,640 cells, 205 spares, 4,377 macros
     - 58.1%
   * - signoff-14
     - sign-off of eco-18's block with ``--record``, SIGNOFF PASS
     - 72,794
     - 208.170 x 138.780
     - 91.4
     - 0
     - +3.3 at FF
     - 0
     - 0 (DRC on the sampled windows)
     - 11,640 cells, 205 spares, 4,377 macros
     - 58.1%
   * - signoff-15
     - first release run at d91c673 from a clean checkout; only ``record`` failed (release 1.2's record in that commit)
     - 72,794
     - 208.170 x 138.780
     - 91.4
     - 0
     - +3.3 at FF
     - 0
     - 0 (DRC on the sampled windows)
     - 11,640 cells, 205 spares, 4,377 macros
     - 58.1%
   * - signoff-16
     - release run of release 2.0 at 834136d from a clean checkout, SIGNOFF PASS
     - 72,794
     - 208.170 x 138.780
     - 91.4
     - 0
     - +3.3 at FF
     - 0
     - 0 (DRC on the sampled windows)
     - 11,640 cells, 205 spares, 4,377 macros
     - 58.1%
   * - cts-23
     - release 2.1 clock tree, hold repaired with ``scan_en`` released (as in release 2.0)
     - 72,794
     - 208.170 x 138.780
     - not reported
     - not reported
     - +5.0 (flow, placement estimate)
     - not run
     - not run
     - not reported
     - not reported
   * - route-16
     - release 2.1 routed; global routing repairs hold on the paths from ``scan_en`` too
     - 72,794
     - 208.170 x 138.780
     - +13.4 (global routes)
     - 0
     - +8.0 (flow, global routes)
     - 0
     - 0 (router)
     - not reported
     - not reported
   * - eco-19
     - ECO stage restarting the router in its session after DRT-1231; stopped with 24 markers
     - 72,794
     - 208.170 x 138.780
     - +91.4 (repair's estimate, not extracted)
     - 0
     - +2.1 (repair's estimate, not extracted)
     - 0
     - 24 (router)
     - not saved
     - not saved
   * - eco-20
     - ECO stage restarting in a new session after DRT-1231
     - 72,794
     - 208.170 x 138.780
     - 85.7
     - 0
     - +2.0 (flow, SS and FF)
     - 0
     - 0 (router)
     - 11,641 cells, 205 spares, 4,377 macros
     - 58.1%
   * - signoff-17
     - sign-off of eco-20's block with ``--record``, SIGNOFF PASS
     - 72,794
     - 208.170 x 138.780
     - 85.7
     - 0
     - +2.0 at FF
     - 0
     - 0 (DRC on the sampled windows)
     - 11,641 cells, 205 spares, 4,377 macros
     - 58.1%
   * - signoff-18
     - release run of release 2.1 at 481ce0c from a clean checkout, SIGNOFF PASS
     - 72,794
     - 208.170 x 138.780
     - 85.7
     - 0
     - +2.0 at FF
     - 0
     - 0 (DRC on the sampled windows)
     - 11,641 cells, 205 spares, 4,377 macros
     - 58.1%

The records are ``place-1.rst`` (outline and global placement time) and
``constraints-1.rst`` (synchronizer exceptions). Between place-3 and place-4
the synchronizer pattern in the constraints was corrected, and place-4 was
repeated from a fresh synthesis with the same figures. ci-1 and ci-2 are
``make ci-flow`` before and after that change, in 4 min 10 s and 4 min 26 s.

After placement, ``stitch-1.rst`` covers the scan chains, ``cts-1.rst`` the
clock tree and hold repair (cts-1 and cts-2), and ``route-1.rst`` global
routing (route-1) and the detailed routing that was stopped (route-2). The
figures from cts-2 on rest on the placement estimate or the global routes,
since the block was never extracted. The DRC figure of route-2 is the
router's own count at its last pass, not a sign-off check.

The 16-lane block's later runs are recorded in ``cts-3.rst`` (the balanced
tree) and ``route-3.rst`` (route-3 to route-8 and eco-1), its whole sign-off
runs in ``signoff-1.rst``, and the ECO stage's crash and fix in
``eco-2.rst``. cts-3 to route-5 were built at commit 485b78f,
cts-4 to route-8 at commits 007b637 and 62aeae9. Slack after route-8 comes
from sign-off's extraction. The SRAMs' typical-only view still makes every
slack figure an estimate.

From place-5 on the block is built at 8 lanes. ``synth-2.rst`` gives the
trial synthesis of both values and why place-5 and cts-5 were abandoned,
``route-9.rst`` the 8-lane build from place-6 to eco-3, and
``signoff-4.rst`` its whole sign-off run with eco-4 and signoff-5. Place-6 to
route-10 were built at commits a218c6f to d86bbac, eco-4 at 841db9f.

``cts-7.rst`` traces the hold buffers of the clock tree step (cts-7 to
cts-12) and splits the insertion delay by stage. cts-7 to cts-11 reran that
step on the stitched block of route-9's build with 4 threads; cts-9 to cts-11
used variants of the balancing step that were not taken into the flow.
``eco-5.rst`` records the ECO stage on planted misses and faults, and
``signoff-7.rst`` the recording run signoff-7, the release run signoff-8
and signoff-9, whose final block ``worst-paths.rst`` excerpts.
``eco-11.rst`` records the ECO stage's timing stops by mode and corner, run
on the routed block of signoff-8.

``cts-13.rst`` records the clock tree of release 1.1: the trials cts-13 to
cts-21 and cts-22, the clock tree step of signoff-10. ``route-estimate.rst``
measures global routing's hold optimism against extraction, which set its
8 ps margin. signoff-10 ran ``make signoff`` with ``--record`` on the build
of the release flow (cts-22, route-13, route-14, eco-17), and
``worst-paths.rst`` excerpts its final block. signoff-11 is the release run of
release 1.1 from a clean checkout of d8185fd.

``eco-r16.rst`` records the reset order ECO of release 1.2, rounds eco-r16-1
to eco-r16-4, each on the final block of the release 1.1 build. signoff-12
ran the ECO's configuration with ``--record`` on eco-r16-4's block, and
``make eco-own-checks`` on it; the figures of release 1.1's configuration
stay those of signoff-10. signoff-13 is the release run of release 1.2 from a
clean checkout of 88750ec, which judges both blocks.

``spares-1.rst`` records release 2.0: the spare clusters on the floorplan
(spares-1 to spares-3), the block routed (route-15), the ECO stage's setup
repair (eco-18), its sign-off (signoff-14) and the release runs
(signoff-15, which failed the record check alone, and signoff-16).

``scan-en-1.rst`` records release 2.1: the clock tree and global routing
with ``scan_en``'s paths in hold repair (cts-23, route-16), the ECO stage's
stop after a DRT-1231 restart and its fix (eco-19, eco-20), the sign-off
run signoff-17, the Liberty models' ``scan_en`` arcs and the release run
signoff-18.
