Release 2.1: scan_en timed in the mode shift
============================================

Release 2.0 timed ``scan_en`` in no mode (finding R31 of the SCUTUM-ATTN
design review). Release 2.1 leaves it free in the ``shift`` constraints,
repairs hold on its paths in the flow and gives it arcs in the Liberty
models. The flow ran from synthesis in an empty build folder at eight
threads, at commit b063071 up to the ECO stage and at the commit that
follows it from there (the ECO stage's session restart, below). Stages up
to the clock tree have the same inputs as release 2.0's.

Runs cts-23 and route-16: clock tree and global routing
-------------------------------------------------------

The clock tree step already repaired hold with ``scan_en`` released, as in
release 2.0 (log of ``make cts``)::

   [INFO RSZ-0046] Found 844 endpoints with hold violations.
       0 | ... | -45.769 | -8900.156 | u_score_array/g_lane[7].u_lane/totals[21]$_DFF_P_/SI
   final | ... |   5.005 |     0.000 | u_key_unpack/u_core/u_header/window_data[114]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 876 hold buffers.

Global routing no longer sets a false path from ``scan_en`` before its hold
repair, so the paths from ``scan_en`` to the ``SE`` pins and the clock gates'
test enables were repaired with the rest (log of ``make global_route``)::

   [INFO RSZ-0046] Found 666 endpoints with hold violations.
       0 | ... | -11.048 | -340.974 | u_kv_ingress/u_pool/g_slice[1].u_sram/u_macro/wdata_in[6]
   final | ... |   8.001 |    0.000 | u_key_unpack/u_core/offset_select[30]$_SDFFE_PP0P_/SI
   [INFO RSZ-0032] Inserted 531 hold buffers.

Setup at the global routes was +13.4 ps, on the same unpacker header path
as in release 2.0 (route-15). Detailed routing ended with 0 markers and
795,851 vias.

``scan_en`` reaches its 13,317 endpoints, the ``SE`` pins of the scan
flip-flops and the test enables of the clock gates, through a buffer tree
that the scan stitching step builds from its port buffer (``repair_design``
inserted 909 buffers in one net there, in the log of ``make cts``). On the final block the worst setup path from it, to the clock
gate ``u_kv_ingress/u_input_gate/u_icg``, passes 46 cells in series, the
port buffer included (``make worst-paths``), and the Liberty models give a
setup value of 1.63 to 1.70 ns against ``core_clk`` at SS. In ``shift`` that
leaves about 4 ns of slack against the 4 ns budget, and in ``func`` the pin
is held at 0.

Runs eco-19 and eco-20: the ECO stage
-------------------------------------

Both runs made the same repair on the routed block: setup below 90 ps by
resizing 9 cells (3 larger, 6 by Vt swap) and one hold buffer::

   eco before repair: worst setup 62.4 ps, worst hold -7.5 ps, worst hold with scan_en free -7.5 ps
   [INFO RSZ-0051] Resized 9 instances: 3 up, 0 up match, 0 down, 6 VT
   [INFO RSZ-0032] Inserted 1 hold buffers.

In eco-19 the router stopped with DRT-1231 on
``u_query_store/buffer_word[1][20]$_DFFE_PP_/SE``, a pin of the ``scan_en``
tree net ``net19691`` that the repair had not touched. The stage took that
net's wire off and started the router again in the same session, which then
left 24 markers (12 shorts, 12 end-of-line keep-outs on M2 and M3) near the
changed cells and kept them through all 64 passes. A version of the stage
that then took off the wires of the 21 nets that the markers named and
routed them again in the same session left the same 24, and was stopped.

eco-20 ends the session on DRT-1231 and lists the net; a new session
repeats the repair, which gives the same cells at a fixed thread count, and
takes the listed net's wire off with the 16 touched ones before it routes::

   eco: DRT-1231 on u_query_store/buffer_word\[1\]\[20\]$_DFFE_PP_/SE, net net19691 listed for the next session
   eco: session 1 stopped on DRT-1231, starting session 2
   eco: 4 cells added or resized, 17 nets to route again (1 after DRT-1231)
   eco: 0 routing markers
   eco after repair: worst setup 85.7 ps, worst hold 2.0 ps, worst hold with scan_en free 2.0 ps

The stage's table of the repaired block (ps)::

   mode          corner check worst_before worst_after
   func          SS     setup         62.4        85.7
   func          SS     hold          -7.5        13.3
   func          FF     hold          -5.7         2.0
   scan_en free  SS     hold          -7.5        13.3
   scan_en free  FF     hold          -5.7         2.0

The Liberty models
------------------

The first models of this block, written by ``make views``, gave ``scan_en``
setup values of 20,624.8 and 20,665.9 ps against ``ring_clk`` at SS. In the
``func`` constraints that the models are written from, OpenSTA launches the
path from ``scan_en`` into a ``ring_clk`` flip-flop at the ``core_clk`` edge
of 19,992 ps, 8 ps before the capture edge, and the flat figure took the
path's data arrival including that launch edge. ``scripts/liberty_model.py``
now takes the arrival at the endpoint from the path's own points, which
count from the launch edge; for every other port path of the block the two
were equal (5,720 input checks and 368 output checks at SS). The ports
sessions of ``make views`` at SS and FF were run again, and the values are
634.8 and 676.9 ps at SS and 381.0 and 400.0 ps at FF.

Run signoff-17: sign-off of the block
-------------------------------------

``make views`` on eco-20's block, the ports sessions again after the model
fix above, ``make handoff``, then ``signoff run signoff/scutum_attn.toml
--record`` and ``make own-checks``, side by side. Sign-off gave SIGNOFF PASS,
30 checks passed (frozen, antenna, levels and record not applicable), and
every own check passed::

   SIGNOFF PASS scutum_attn: 30 passed; not applicable: frozen, antenna, levels, record
   figures: ... power_mw=48.818 ... setup_slack_ns=0.085749 hold_slack_ns=0.002025 timed_endpoints=67917 exceptions=9 excepted_endpoints=232
   clocks port_skew/shift/SS/core_clk | 0.029324 ns (at most 0.5) ... 0 of 13113 port registers over
   clock_tree_report: core_clk 13113 registers, insertion 274.1 ps, skew 57.5 ps, 400 port registers within 20.8 ps of the mean
   cell_report: cells without spares 82527 (logic 78035, taps 4492), with spares 84040 (spares 1513); fill 360824

The record's timed endpoints rose from 54,600 (signoff-14) to 67,917, the
13,317 endpoints of ``scan_en`` in ``shift``, and its exceptions fell from
10 to 9 with the case analysis gone. In ``shift`` every register now counts
as a register on a port path, against 5% of the 10 ns period.

``make worst-paths``, paths from ``scan_en`` in ``shift`` (ps)::

   Paths from scan_en in shift at SS, slack in ps
   check  endpoints  failing    worst  worst endpoint
   setup      13317        0   3967.8  u_kv_ingress/u_input_gate/u_icg/SE
   hold       13317        0     51.4  u_softmax/u_adder/stage2_sum_plus8[21]$_DFF_P_/SE

   Paths from scan_en in shift at FF, slack in ps
   check  endpoints  failing    worst  worst endpoint
   setup      13317        0   4735.8  u_kv_ingress/u_input_gate/u_icg/SE
   hold       13317        0     13.4  u_softmax/u_adder/stage2_sum_plus8[21]$_DFF_P_/SE

The worst setup endpoint in ``func`` at SS is the register path
``u_value_unpack/u_core/u_header/header_width[1]`` to
``u_payload/window[96]`` at +85.7 ps in both ``make worst-paths`` and
sign-off.

Run signoff-18: the release run
-------------------------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` in a clean checkout of
481ce0c with an empty build folder took 130 minutes, 74 of them from
synthesis to GDS. The ECO stage stopped its first session on the same
DRT-1231 and routed clean in the second, and the final DEF and netlist
equal signoff-17's. Sign-off gave SIGNOFF PASS, 30 checks passed (record 23
of 23, faults 11 of 11, rebuilt 6 of 6; lock, frozen, antenna and levels
not applicable), every own check passed, and no committed file changed::

   SIGNOFF PASS scutum_attn: 30 passed; not applicable: lock, frozen, antenna, levels

``lock`` was not applicable because the checkout stood outside the folder
that holds the locked files; in signoff-17, run in the working tree, it
passed 3 of 3.
