First placement of the full netlist
===================================

This run took the first complete RTL through synthesis, scan flop insertion,
floorplan, power grid and placement (``make flow``). It fixed the outline and
showed where the global placement time goes.

Outline
-------

Synthesis gave 87,927 cells in 12,167 um2, of which 15,742 are flip-flops.
With SDFH scan flops in place of DFFHQN the cells take 13,315 um2, and with
the 4,377 um2 of the eight macros the floorplan stage sized the core for 54%::

    die 224.370 x 149.580 um, core 222.210 x 147.420 um
    cells 13314.6 um2, macros 4377.3 um2, core 32758.2 um2, utilization 54.01%

That is 16% wider than the plan's estimate of 178 x 119 um, because the
netlist holds about 1.6 times the planned cells. The weighted sum alone is
27,591 cells (3,476 um2) against the planned 12,000.

Timing at placement
-------------------

With ideal clocks at SS, core_clk missed by 11 ps at four endpoints, all in
the first stage of the output divider::

    group            worst_ps     tns_ps  failing endpoints
    core_clk            -11.0      -21.6        4      9572

The path ran from ``u_output_stage/u_drain_buffer/read_pointer`` through
about 30 cells of the divider's first stage. The divider was moved into its
own module (``bf16_divide``) before the next run, and the same startpoint
then had 74 ps of slack.

Global placement time
---------------------

Timing-driven global placement took 10 minutes, against 36 s without timing
weights on the same database. The tie cells count here too: every scan input
is tied until the chains are stitched, so the placer moves 21,019 tie cells
besides the 89,000 logic cells. Left on one shared net, the ties cut the
timing-driven run to 371 s.

.. list-table::
   :header-rows: 1

   * - global placement
     - time
     - worst core_clk slack before repair_design
   * - timing-driven, ties split (flow)
     - 10 min
     - -11 ps after repair_design and legalization
   * - timing-driven, scan ties on one net
     - 371 s
     - -43.7 ps
   * - without timing weights
     - 36 s
     - -2,005 ps

The flow keeps the timing-driven placement. CI places without timing weights
in its own folder (``make ci-flow``, ``GLOBAL_PLACE_TIMING=0``), since its
checks (constraints, unconstrained endpoints, macros and supplies) do not
depend on the timing weights. The whole CI flow then took 4 min 10 s.

Not run
-------

Clock tree, routing, hold and the fast corner were not run. The macro timing
rests on their typical view only, so every figure above is an estimate.
