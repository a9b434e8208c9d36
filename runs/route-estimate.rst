Hold at the global routes against extraction
============================================

Global routing repairs hold at SS and FF with ``scan_en`` released and a
margin of 15 ps (``repair_timing -hold -hold_margin 15``), which added 1,645
delay cells in release 1.0. ``make hold-estimate`` measures how far that
estimate reads hold better than the extracted routes, endpoint by endpoint,
so that the margin can be set from this block. It was run on the build of
the release run signoff-8 with 2 threads, and the figures below are from
that run.

The estimate is the global routing stage's own. The routed database gives
none. ``read_guides`` keeps no routes for the estimate, and ``global_route``
on the routed database left at least 1,000 pins without a route, so the
estimate read hold at FF down to -36.3 ps::

    [WARNING GRT-0008] The read_guides command does not allow parasitics estimation from the guides file.
    [WARNING EST-0026] Missing route to pin u_output_stage/u_drain_buffer/g_word\[1\].stored\[34\]$_DFF_P_/D in net accumulator_data\[34\].

Routing ``9_global_route.odb`` again in a session of its own gives other
routes than the stage's. Against the stage's estimate, that estimate read
hold at FF from 19.6 ps worse to 14.6 ps better, with 873 endpoints more than
3 ps apart, so it was not used. These sessions are not kept in the
repository. The target therefore runs ``flow/global_route.tcl`` again from
``8_cts.odb`` in a folder of its own, with SS and FF loaded as in the flow,
and stops unless the new ``9_global_route.odb`` equals the built one. At 2
threads it was equal byte for byte to the database that signoff-8 built at 8
threads. The extracted side reads ``10_route.spef`` on ``10_route.odb``, one
corner a session, with ``func.sdc`` read before the parasitics, ``scan_en``
released and the paths from it false, as in the stage's repair. Its worst
hold is +1.4 ps at FF (``wdata_in[61]`` of ingress slice 0) and +9.2 ps at
SS, the figures of signoff-8.

Results
-------

The table gives the estimated slack minus the extracted slack, so a positive
figure is an optimistic estimate. Endpoints are counted where either slack is
below 60 ps. Percentiles are interpolated between ranks.

.. list-table:: Estimate minus extraction in ps, ``make hold-estimate`` on signoff-8's build
   :header-rows: 1

   * - corner
     - endpoints
     - count
     - mean
     - median
     - 90%
     - 95%
     - 99%
     - max
   * - FF
     - all
     - 21,373
     - 1.2
     - 0.9
     - 4.0
     - 6.6
     - 10.4
     - 34.7
   * - FF
     - SRAM input pins
     - 701
     - 2.1
     - 3.2
     - 10.0
     - 11.0
     - 13.5
     - 18.8
   * - FF
     - scan ``SI`` pins
     - 13,209
     - 0.9
     - 0.8
     - 1.9
     - 3.1
     - 8.2
     - 34.7
   * - FF
     - other register ``D`` pins
     - 7,385
     - 1.8
     - 1.6
     - 6.3
     - 8.3
     - 10.6
     - 19.2
   * - FF
     - output ports
     - 74
     - -9.9
     - -12.1
     - -1.7
     - 4.1
     - 5.9
     - 6.5
   * - FF
     - estimate 0 to 30 ps
     - 13,965
     - 0.8
     - 0.7
     - 1.9
     - 3.1
     - 8.0
     - 18.4
   * - FF
     - estimate 0 to 30 ps, SRAM input pins
     - 253
     - 0.5
     - 0.0
     - 8.0
     - 10.0
     - 13.5
     - 15.1
   * - FF
     - estimate 0 to 30 ps, scan ``SI`` pins
     - 11,216
     - 0.8
     - 0.7
     - 1.5
     - 1.9
     - 5.2
     - 18.4
   * - FF
     - estimate 0 to 30 ps, other ``D`` pins
     - 2,496
     - 0.7
     - 0.6
     - 4.2
     - 6.8
     - 9.9
     - 14.8
   * - SS
     - all
     - 12,473
     - 1.9
     - 1.5
     - 3.5
     - 5.7
     - 16.1
     - 37.7
   * - SS
     - scan ``SI`` pins
     - 10,746
     - 1.6
     - 1.5
     - 2.8
     - 3.5
     - 10.2
     - 37.7
   * - SS
     - other register ``D`` pins
     - 1,726
     - 3.1
     - 2.7
     - 11.3
     - 16.1
     - 20.5
     - 29.2
   * - SS
     - estimate 0 to 30 ps
     - 16
     - 1.0
     - 4.1
     - 7.9
     - 8.4
     - 8.9
     - 9.0

At SS one SRAM pin (+8.9 ps) and no output port fall below 60 ps, and the 4
clock gate enables below 60 ps at FF read -2.7 ps on average. No endpoint is
met at the global routes and missed extracted, at either corner. The
estimate is optimistic by about 1 ps in the median, and the tail near the
margin is set by the SRAM pins and the other ``D`` pins. Among the SRAM
pins the ingress pool's write data differ most, as the comment on the margin
in ``flow/global_route.tcl`` says. The pool's 76 SRAM pins estimated at 0 to
30 ps have a 99th percentile of 14.6 ps and a maximum of 15.1 ps, against
9.4 ps and 12.4 ps on the 177 other SRAM pins. From the per-endpoint table
at FF (endpoint, class, estimate, extraction, difference, startpoint)::

    u_kv_ingress/u_pool/g_slice[0].u_sram/u_macro/wdata_in[50] sram 18.09 3.04 15.05 u_kv_ingress/input_data[50]$_DFF_P_/QN
    u_kv_ingress/u_pool/g_slice[0].u_sram/u_macro/wdata_in[61] sram 15.01 1.42 13.59 u_kv_ingress/input_data[61]$_DFF_P_/QN
    u_value_unpack/u_core/u_header/g_entry[1].stored[249]$_DFF_P_/SI scan 25.90 7.53 18.37 u_softmax/u_adder/stage2_sum_plus16[8]$_DFF_P_/QN

The 299 endpoints at FF whose path starts at an input port are optimistic by
8.8 ps on average, and the output ports are pessimistic by 9.9 ps. These
figures hold more than wires. The port budgets refer to the register nearest
the mean clock arrival, which is chosen when the constraints are read. With
SS and FF loaded that is ``u_kv_ingress/u_value_queue/g_entry[2].stored[0]``,
and with FF alone ``u_value_unpack/u_core/out_info[14]``, whose clock arrived
about 10 ps earlier at FF at the global routes. Only 18 of those endpoints
lie near the margin, and without them the 99th percentile there is 7.9 ps.

Margin
------

The proposed margin is 8 ps, the 99th percentile of the optimism at FF over
the 13,965 endpoints estimated at 0 to 30 ps (7.97 ps, rounded up). Of those
endpoints, 138 are more optimistic than 8 ps (25 SRAM pins, 43 scan links,
70 ``D`` pins). Repaired to exactly 8 ps, the worst of them would extract at
-10.4 ps, and the ECO stage would have to repair it on the extracted routes.

A margin by class would be better founded, because the single figure is set
by the scan links, which make up 80% of the endpoints near the margin and
need less. Their 99th percentile is 5.2 ps, against 9.9 ps on the other
``D`` pins and 13.5 ps on the SRAM pins, and 10% of the SRAM pins near the
margin are more optimistic than 8 ps. Rounded up, that gives 6 ps on scan
``SI`` pins, 10 ps on ``D`` pins and the other SRAM pins, and 15 ps on the
ingress pool's SRAM pins. The SRAM figures rest on few endpoints (the 99th
percentile of 253 lies between the third and fourth largest), so they are
less certain than the scan figure.

Commands
--------

::

    make hold-estimate NUM_CORES=2 BUILD_DIR=<signoff-8 build>/flow HOLD_ESTIMATE_DIR=<scratch folder>

The target took 9 min 55 s. The global routing stage took 7 min 45 s, and
each extracted session about 1 min. The summary then failed, as it must, on a
copy of the FF extraction with one slack replaced by a word::

    FAIL route_estimate: .../bad_extracted_FF.txt line 3: cannot parse 'kv_ready output unknown u_kv_ingress/kv_ready$_SDFF_PP0_/QN'

A missing endpoint file, a file cut short, a missing SPEF and a folder without
``8_cts.odb`` also failed when run by hand.

Not checked
-----------

No block was built with the 8 ps margin or with margins by class, so neither
the delay cells saved nor the ECO stage's repair of the endpoints left short
was measured. The distribution was taken on a block repaired to 15 ps, and a
smaller margin changes the buffers and so the paths near it. The estimate is
the stage's final one, after its incremental routing and legalization, not
the one at the moment of repair. TT and the ``shift`` mode were not timed,
and only this one build was measured. Every figure through the SRAM macros
rests on their typical-only view, so those slacks are estimates.
