Spare cells
===========

Release 2.0 rebuilds the block from synthesis with release 1.2's function in
its RTL and spare cell clusters added before global placement (specification,
section Floorplan, Spare cells). These rounds placed the clusters on the
release 2.0 floorplan in ``build/flow``, judged them with the spare check and
the sign-off command's logic checks on a placed database, and then built the
block to GDS.

Round spares-1: windows between straps
--------------------------------------

The first stage placed one window in the middle of each gap between the
block grid's M5 straps, recognized as straps longer than half the core
height, on a lattice of 26 um from the core's south-west corner.

.. code-block:: text

   spares: 25 strap gaps, 7138 candidate windows of 79 sites
   spares: 88 clusters, 1496 cells, 202.7 um2, 1.76% of 11528.7 um2 of logic cells; worst distance 27.9 um at (144.7, 1.2), rule 24 um

The block straps are cut at the macros, so under the value SRAMs and the
accumulator the gaps merged and held one window each, and the share counted
the 16,067 tie cells that the stage had just split. Windows are now found in
every stretch of two stacked rows that is clear of the straps (with their own
extents), taps, macros and the port band, and the share leaves tie cells out.
A lattice of pitch 24 um centered on the core then gave 108 clusters and a
share of 2.30%, over the 2% bound, and pitch 26 um gave 88 clusters, 1.87%
and a worst row site 22.4 um from a cluster, within the rule of 24 um then in
force.

Round spares-2: sign-off logic checks on the placed block
---------------------------------------------------------

``signoff run --only structure,equiv,rtl,crossings`` on the placed database
(``6_place.odb`` given as the final database) stopped at the netlist read:

.. code-block:: text

   ERROR: Cannot add cell `\spare_0_tie_high' because a signal with the same name was already created

The tie nets had the names of the tie cells. They are now
``spare_<n>_low`` and ``spare_<n>_high``.

Round spares-3: the reviewed plan
---------------------------------

The review of the plan (R25 to R30 in the SCUTUM-ATTN design review) showed
that the first leg of a fix is driven by a cell of the block, not a spare,
and that the derivation read only one timing arc a cell. Derived over the 70
logic cell types of the placed netlist and the hold buffers, every arc, with
a repeater bound of 100 ps of end slew, the rule fell from 24 um to 21 um.
The lattice's corners then lay 22.4 um from a cluster, so the stage now adds
a cluster at the free window nearest to any row site beyond the rule less
0.5 um. The flip-flops' ``SE`` is tied low.

.. code-block:: text

   spares: a sample lies 22.4 um from the nearest cluster at (207.1, 1.2); a cluster is added 3.2 um from it
   spares: 88 clusters on the lattice and 1 added
   spares: 89 clusters, 1513 cells, 205.0 um2, 1.90% of 10814.6 um2 of logic cells (tie cells aside); worst distance 18.9 um at (1.1, 72.0), rule 21 um

The sign-off logic checks on the placed block of this round:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 24 s
           fail constant_output: 16 constant outputs not listed under [[allow]] what = "constant_output": scan_out[0], ...
           fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": scan_in[0], ...
   PASS  equiv        6 of 6 items passed, 30 s
   PASS  crossings    7 of 7 items passed, 57 s
   PASS  rtl          7 of 7 items passed, 205 s

The two structure items name only the scan ports, which the chains reach
after placement, and no spare cell: the spares' open outputs carry no net,
and their tie nets drive inputs only. ``equiv`` and ``rtl`` proved the
placed netlist with the spares equal to synthesis and to the RTL, and
``crossings`` found no crossing through them, so the configuration needs no
entry for the spares. The spare check passed on the placed block:

.. code-block:: text

   PASS clusters: 89 clusters of 17 cells in the places file, 1513 of 1513 planned cells in the database, 0 other instances named spare_*
   PASS share: 89 clusters, 1513 cells, 205.0 um2, 1.92% of the 10664.2 um2 of logic cells ...
   PASS distance: 1514897 row sites in 1626 rows against 89 cluster centers, worst 18.87 um at (1.107, 71.955) from cluster 32, rule 21 um

and failed on the copy without cluster 40 (``FAIL clusters: ... first miss
cluster 40: none of its 17 cells is in the database``, and the distance rule
at 21.20 um) and on the copy with ``spare_12_nand2`` moved three sites
(``FAIL fixed: ... first miss spare_12_nand2 at (121.986, 17.280) R0,
planned at (121.824, 17.280) R0``).

Round route-15: the block to GDS
--------------------------------

The block of round spares-3 was built through routing and the ECO stage
with eight threads (77 min from the spares stage to the views). The spare
flip-flops stayed off the chains:

.. code-block:: text

   Scan flops: 13113 on core_clk, 109 on ring_clk; 178 spare flops off the chains
   check_constraints: 178 unclocked pins, all of them spare flops' tied clock pins

Setup came out lower than in release 1.2 at every stage after placement:

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.2 (signoff-13 build)
     - release 2.0
   * - placement (ideal clocks)
     - +74.6 ps
     - +83.0 ps
   * - clock tree
     - +20.9 ps
     - +5.9 ps
   * - global route
     - +36.7 ps
     - +13.4 ps
   * - routed and extracted
     - +88.9 ps
     - +63.8 ps

The worst paths at global routing and after routing are the unpackers'
header-to-window paths (``u_key_unpack/u_core/u_header/header_width[1]`` to
``u_payload/window[137]``), whose select fans out through three buffers of
24 to 37 loads; in release 1.2 the same family stood at +94.4 ps. The fixed
clusters change the placement of the logic around them, and these paths
came out about 25 ps slower; no cluster lies on them. The ECO stage, which
repaired only failing endpoints, fixed the three hold misses and left setup
at +63.8 ps, 15.1 ps under the release's floor of +78.9 ps.

Round eco-18: setup repair to 90 ps
-----------------------------------

The ECO stage now repairs every endpoint below 90 ps of setup slack, the
floor with room for the few picoseconds by which sign-off's extraction of
repaired nets can differ from the repair's estimate. Tried first on a copy
of the routed block in a folder of its own, then by make in ``build/flow``
with the same result:

.. code-block:: text

   eco before repair: worst setup 63.8 ps, worst hold -7.1 ps, worst hold with scan_en free -7.1 ps
   [INFO RSZ-0051] Resized 9 instances: 2 up, 0 up match, 0 down, 7 VT
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco: 5 cells added or resized, 14 nets to route again
   eco: 0 routing markers
   eco after repair: worst setup 91.4 ps, worst hold 2.2 ps, worst hold with scan_en free 2.2 ps

Run signoff-14: sign-off of the block
-------------------------------------

``signoff run signoff/scutum_attn.toml --record`` on the block of eco-18
gave SIGNOFF PASS, 30 checks passed (frozen, antenna, levels and record not
applicable), with ``structure``, ``equiv``, ``rtl`` and ``crossings`` passing
on the netlist with the spares and no entry for them. ``make own-checks``
passed on the block, ``make check-spares-final`` among them:

.. code-block:: text

   SIGNOFF PASS scutum_attn: 30 passed; not applicable: frozen, antenna, levels, record
   figures: ... wire_length_um=4.5282e+05 power_mw=48.815 ... setup_slack_ns=0.091371 hold_slack_ns=0.003255
   cell_report: cells without spares 82520 (logic 78028, taps 4492), with spares 84033 (spares 1513); fill 360846
   clock_tree_report: core_clk 13113 registers, insertion 273.9 ps, skew 56.7 ps, 400 port registers within 20.7 ps of the mean

Two targets of release 2.0 were missed. Register skew at SS is 56.7 ps
against release 1.2's 45.6 ps: the latest registers arrive as before (301.6
ps against 301.2 ps) and the earliest 10.8 ps earlier (244.8 ps against
255.6 ps), and the balancing step's last pass left a branch 20 ps off its
target. Clock power is 4.86 mW against 4.78 mW, and total power 48.81 mW
against 48.66 mW. Neither cause was traced further in this release.

The ECO stage's own test, ``make check-eco``, was then run on the routed
block of eco-18's build and failed. On the copy with the planted setup miss
(1,191 cells swapped from SLVT to LVT, worst setup -5.3 ps), the repair to
90 ps tried to buffer a 28-load net and stopped:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_key_unpack/u_core/u_payload/place17635/Y' and net 'u_key_unpack/u_core/u_payload/net17634' at grid (23655, 53865): found route to 1 pins, expected 28

The repair run and the moved-cell fault run both stopped there, so the
other stop tests did not run. The released block's own repair only resized
cells. The failure stays open; repair without buffering in the stage is the
likely fix and was not tried.

Runs signoff-15 and signoff-16: release runs
--------------------------------------------

signoff-15, ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` in a clean
checkout of d91c673, rebuilt the block from synthesis to GDS in 64 min with
a DEF equal to signoff-14's, and every own check passed, but the command
failed its ``record`` check:

.. code-block:: text

   FAIL  record       22 of 23 items passed, 0 s
           fail excepted_endpoints: 232, recorded as 228 (within 0.02)

That commit still held release 1.2's record; signoff-14's record had been
written after it. signoff-16 ran the same in a clean checkout of 834136d,
which holds the new record, and gave SIGNOFF PASS with 31 checks passed
(record 23 of 23, faults 11 of 11, rebuilt 6 of 6), a DEF again equal to
signoff-14's, every own check passing, and no committed file changed, in
119 minutes.
