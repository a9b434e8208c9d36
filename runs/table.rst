Flow runs
=========

Every run is at SS with ideal clocks, 5% OCV and 35 ps of setup uncertainty.
The macros have a typical view only, so all slack figures are estimates.
Hold, global-route overflow and DRC come after the clock tree and routing and
were not run. Area is the placed cell and macro area, and utilization counts
cells, taps and macros over the core.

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

The records are ``place-1.rst`` (outline and global placement time) and
``constraints-1.rst`` (synchronizer exceptions). Between place-3 and place-4
the synchronizer pattern in the constraints was corrected, and place-4 was
repeated from a fresh synthesis with the same figures. ci-1 and ci-2 are
``make ci-flow`` before and after that change, in 4 min 10 s and 4 min 26 s.
