8-lane build: place-6 to eco-3
==============================

The 8-lane block was built once from synthesis to the final database, with
``make signoff BUILD_DIR=build/flow4`` finishing the run from the ECO stage
on. Synthesis to global routing ran at commit a218c6f with the flow changes
that commit d86bbac then recorded (port buffers, hold margin, slew repair),
and detailed routing with its supply fix at d86bbac. Every stage ran on 8
threads. The stage stamps confirm that the scripts' content was the same at
d86bbac, so ``make signoff`` rebuilt nothing before the ECO stage.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - worst setup at SS (ps)
     - hold
     - other figures
     - time
   * - place-6
     - detailed placement
     - +74.6
     - not timed
     - 72,786 cells, die 208.170 x 138.780 um, 53.98% at the floorplan
     - 9 min from synthesis
   * - cts-6
     - clock tree, scan chains, setup and hold repair
     - +14.9
     - +5 ps at the repair's estimate
     - 319 port buffers, 8,399 hold buffers (+5.4% area)
     - 8 min
   * - route-9
     - global routing with repair
     - +4.7
     - +13.4 ps, SS and FF
     - 0 overflow, M2 54%, 253 hold buffers, 32 slew buffers
     - 21 min
   * - route-10
     - detailed routing
     - not timed
     - not timed
     - 0 markers after 7 passes, 431,504 um of wire
     - 31 min
   * - eco-3
     - ECO stage on the extracted routes
     - +51.3
     - +2.0 ps, SS and FF, also with scan_en free
     - nothing to repair, routed block saved as final
     - 8 min

The clock tree step found 8,895 hold misses (worst -88.4 ps on the ingress
input register, most of them a few picoseconds on scan links) and inserted
8,399 delay cells, where cts-3 on the 16-lane block needed 408. The first
8-lane build (the abandoned one of synth-2) saw 8,130 misses at the same
point, so the count comes with the new block and not with the port
buffers. Why the balanced tree leaves so many scan links short here was not
traced.

Global routing with the hold margin of 15 ps repaired 3,187 endpoints with
253 buffers, and no pin was over the slew limit after the second
``repair_design``. The port buffers carry dont_touch, which made
``global_connect`` skip their supply pins (ODB-0383, 638 pins open in the
global-routing database). Detailed routing now joins them first and stops on
any open supply pin::

    [WARNING ODB-0383] input19484 is marked do not touch and will be skipped in global connections.
    input buffers 319, unconnected supply pins 638      (9_global_route.odb)
    route: supply pins of 319 dont_touch cells connected

The ECO stage extracted the routes in a session of its own and found
nothing to repair::

    eco before repair: worst setup 51.3 ps, worst hold 2.0 ps, worst hold with scan_en free 2.0 ps
    eco: no repair (ECO_REPAIR 1)

Its repair path was therefore not exercised on this block. It was shown on
the 16-lane block of route-8 in eco-2. The estimate of the ECO stage loads
SS and FF in one session, and sign-off's figures, one corner at a time, are
in signoff-4.
