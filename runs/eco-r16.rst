Reset order ECO
===============

Release 1.2 lets either reset be released first (finding R16 of the
SCUTUM-ATTN design review). The change is made as a functional ECO on the
final block of release 1.1: the RTL patch (``eco/rtl.patch``) adds a
two-flip-flop synchronizer of ``ring_rst_n`` in the core and a select that
takes the reset value of ``CONTROL`` while the pin is low, and
``eco/eco.tcl`` copies the changed cones into the routed database with every
start cell locked. These rounds ran the ECO script on the final block of the
release 1.1 build (commit d8185fd, identical to signoff-11's), each in a
folder of its own.

The changed cone
----------------

Synthesis keeps the hierarchy, so the patched netlist differs from the
released one only in ``u_config_ring``. ``eco/cone.py`` compares the
connections of both netlists, as the scan stage names them:

.. code-block:: text

   cone: 72794 cells before, 72802 after
   cone: u_config_ring/u_ring_reset_core_sync/_4_ (BUFx2_ASAP7_75t_L) drives nothing and is swept
   cone: 7 cells to add (2 flops), 1 swept, 4 start pins move to a new driver

The seven cells are the two flops of ``u_ring_reset_core_sync``, the inverter
between them and the one after the second, and an inverter, a ``NAND2`` and an
``AND2`` in ``u_control_select``. The buffer that only drives the kept
``stage2`` wire is swept. The four pins that move are the loads of
``engine_enable`` and ``status_clear`` in the north ingress, the query store
and the engine control. Each of those nets keeps its wires and loads in the
database and gets the select gate as its new driver, and the control
synchronizer's inverters drive new nets into the select.

Round 1: placement by the detailed placer, nearest leaf of any kind
-------------------------------------------------------------------

The new cells were aimed at the mean of the cells they connect to, fill
within 4 um and two rows of each aim was taken out, the detailed placer
placed the new cells with every other cell locked, and the fill that no new
cell covered was put back under its own name.

- The flops were hung on the nearest clock leaf and linked after the nearest
  chain flop whatever its clock gate: the first stage landed on
  ``u_softmax/pipe_clk`` and the second on ``u_config_ring/holding_clk``,
  both gated. The design review showed the same hazard at the same time
  (R20): a gated leaf stops the synchronizer during a stall. The script now
  walks the tree from ``core_clk`` and takes only leaves ahead of every clock
  gate, and links only into chains of ``core_clk`` flops (R19).
- Fill cells put back with ``setLocation`` before ``setOrient`` came back one
  row off (``FILLER_165_482`` at y = 45.360 um for 45.630 um), and the
  script's own check stopped it (``eco: start cell FILLER_165_482
  changed``). The orientation is now set first.

Round 2: detailed routing stops with DRT-1231
---------------------------------------------

With the leaf and the orientation fixed, 1,301 fill cells were taken out
and 39 stayed replaced. Detailed routing of the 14 changed nets stopped in
its first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_kv_ingress/input_data\[246\]$_DFF_P_/SE does not have access point

That flop stands at (99.5, 136.9) um, far from every new cell, on the scan
enable net ``net20240``, which the ECO does not touch. The timing ECO stage
meets the same error and takes the wire of the pin's net off; the ECO script
now does the same, up to three times. One retry was enough, and routing then
ended with 0 markers. The error repeats on every run from this block at the
same pin, so ``net20240`` is routed again each time, one net beyond the
changed ones. Why the router finds no access point there on the unchanged
block was not traced.

The round then stopped in ``filler_placement``, which was to fill the
one-site gaps that the detailed placer had left beside the new cells
(``DPL-0039``, a message naming no master); those gaps also meant new fill
cells, and so more cells added than the cone needs.

Round 3: each cell on fill of exactly its width
-----------------------------------------------

The detailed placer is no longer used. Each new cell takes the run of
abutting fill cells nearest to its aim whose widths add up to exactly its
own, in that run's orientation, preferring fill of its own Vt flavour, so no
other cell moves and no gap is left:

.. code-block:: text

   eco: u_config_ring/u_ring_reset_core_sync/q$_DFF_P_ placed at (61.29, 34.02) um R0 on 13 fill cells, 1.3 um from its aim
   eco: u_config_ring/u_ring_reset_core_sync/stage1$_DFF_P_ placed at (86.51, 12.69) um MX on 13 fill cells, 2.2 um from its aim

The seven cells replaced 38 fill cells. The first stage was clocked from
``clknet_4_12_0_clkstage_net_14`` and the second from
``clknet_3_4_0_clkstage_net_3``, both behind register stages and ahead of
every clock gate, and both were linked into chain 8 after
``u_softmax/u_adder/stage1_big[23]``, first stage first. Routing ended with
0 markers after the one DRT-1231 retry, and the views and a run of the
sign-off command's ``frozen`` check found three faults:

- Hold missed in both modes at FF. The two stages sat 46 um apart on leaves
  of different register stages, with the first stage's clock 30.6 ps ahead
  of the second's:

  .. code-block:: text

     u_config_ring/u_ring_reset_core_sync/q$_DFF_P_/SI   199.5  187.3  -12.2 (VIOLATED)
     u_softmax/u_adder/stage1_small[25]$_SDFF_PP0_/SI     200.0  190.1   -9.9 (VIOLATED)
     u_config_ring/u_ring_reset_core_sync/q$_DFF_P_/D    199.4  193.3   -6.1 (VIOLATED)

  The second is the chain link from the new second stage, on an ungated
  leaf, into a flop behind the softmax pipeline's clock gate.
- ``frozen`` counted 233 nets rerouted. Against the start block's DEF, 373
  nets differed, but only 14 in their paths, points and vias: the 359 nets
  with a non-default rule (the clock trunks) had lost the taper of their
  segments beside the pins. The detailed router writes back the wire of every
  such net, with every segment on the rule, although it moves none of them;
  the same happened with the rule taken off those nets during routing, which
  then gave every segment the taper. The GDS did not change.
- The views session warned that the SPEF names the new cells' pins but the
  block has no such cells (``STA-1648``, 511 warnings), so their nets went
  without parasitics there. The block keeps the synthesized hierarchy as
  modules, and the new cells had been created in the top module under a path
  name, which timing looks up through the module instances.

Round 4: synchronizer side by side, wires given back, cells in their modules
----------------------------------------------------------------------------

- A new flop fed by another new flop through inverters alone is aimed at
  that flop, and hangs on its leaf, so that the two stages of the
  synchronizer stand side by side with no skew between them.
- The new flops are linked between two chain flops below their own branch
  point (the register stage or clock gate above the leaf), the nearest such
  pair, so that no chain link crosses the skew between branches. This put
  them into chain 9 after ``u_core_reset_sync/stage1``, 2 um away.
- After routing, each net with a non-default rule whose paths, points, vias
  and pins equal the start block's, rules aside, gets the start block's wire
  back from a second database (``dbWire append``). On round 3's routed block
  this gave back all 359 wires, and its DEF then differed from the start in
  14 nets and the 7 new ones.
- The ECO creates the module instances of the new cells
  (``u_config_ring/u_ring_reset_core_sync`` and
  ``u_config_ring/u_control_select``, with the module names of the patched
  netlist) and puts each new cell into its module; a test session on round
  3's block read the SPEF without a warning after that.

Round 4 placed the seven cells on the same 38 fill cells as round 3 for the
select and on new runs beside the pin for the synchronizer:

.. code-block:: text

   eco: u_config_ring/u_ring_reset_core_sync/stage1$_DFF_P_ clocked from clknet_4_12_0_clkstage_net_14, a sink 2.0 um away
   eco: u_config_ring/u_ring_reset_core_sync/q$_DFF_P_ clocked from clknet_4_12_0_clkstage_net_14, a sink 0.0 um away
   eco: the new flops' branch point is clkstage_net_14
   eco: ... linked into chain 9 after u_core_reset_sync/stage1$_DFF_P_, 2.0 um away
   eco: 13 nets to route: ...
   [ERROR DRT-1231] Pin u_kv_ingress/input_data\[246\]$_DFF_P_/SE does not have access point
   eco: DRT-1231 on u_kv_ingress/input_data\[246\]$_DFF_P_/SE, wire of net20240 taken off, routing again
   [INFO DRT-0199]   Number of violations = 0.
   eco: 359 wires given back as they were, 0 nets with a rule moved:

The sign-off command's ``frozen`` check passed every item (ports, pins,
pin order, outline, placement, clock tree, with the two flops listed) with
``cells_added=7 cells_removed=0 cells_moved=0 nets_rerouted=18``. The 18
nets, traced against the start block's DEF:

.. list-table::
   :header-rows: 1

   * - nets
     - cause
   * - 7 new nets
     - the outputs of the new cells and the control synchronizer's new nets
       into the select
   * - ``engine_enable``, ``status_clear``
     - new driver, the select
   * - ``net19654``
     - port buffer of ``ring_rst_n``, a new load (the first stage)
   * - ``clknet_4_12_0_clkstage_net_14``
     - the clock leaf, two new sinks
   * - ``net19776``, ``net21659``
     - the scan enable and the scan link into the new first stage
   * - ``net20240``
     - taken off for the DRT-1231 retry, at (99.1 to 103.8, 135.2 to
       137.2) um, far from every new cell
   * - ``u_softmax/u_adder/_0078_``, ``_0090_``, ``_0363_``, ``_1841_``
     - neighbours that the router moved to reach the new flops' pins: every
       changed segment lies over the two flops, between x = 92.9 and
       107.5 um and y = 3.8 and 6.8 um

The targets of cells added (7, the changed cones), moved (0) and removed
(0, fill aside) were set from the cone before the first run of the ECO's
sign-off configuration. The target of nets rerouted was set after round 3's
``frozen`` run had counted 233 and round 4 had given these 18, each traced:
the 13 changed nets, the pin-access net and the four neighbours.
