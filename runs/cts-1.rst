Clock tree and hold repair
==========================

The tree was built on the stitched block (``make cts``) with LVT buffers
(BUFx4, BUFx8 and BUFx12f, and a BUFx16f root), sink clusters of 20 flops
within 40 um, and clock wires estimated on M5. The 344 trunk nets, which
drive only buffers, carry a rule of double width and spacing on M4 to M7. The
eight SRAM clock pins were taken off ``core_clk`` before the tree and hung on
it afterwards. Setup was repaired at SS and hold at SS and FF, both corners
loaded with the SS and FF Liberty of LVT and SLVT and the macros' typical
view.

cts-1: SRAMs on leaf nets
-------------------------

The first run released ``scan_en`` for all of timing repair, so that the scan
links got hold buffers. Setup repair then chased the ``scan_en`` paths to the
SE pins at the functional period, which no mode times::

    0* |  ... | -1361.762 | ... | 11829 | u_config_ring/snapshot_stalls\[0\]$_SDFFE_PP0P_/SE

It was stopped and ``scan_en`` is now released for hold repair alone. The
SRAM clock pins were hung straight on the nearest ungated leaf net, which
for the value SRAMs was 72 um and 63 um away. Hold repair stopped far from
closure::

    [INFO RSZ-0046] Found 11520 endpoints with hold violations.
        0 | ... | -196.612 | -154933.000 | u_weighted_sum/g_value[1].u_sram/u_macro/wd_in[33]
    final | ... | -156.990 |  -58996.289 | u_weighted_sum/u_accumulator/u_macro/waddr_in[5]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst path showed the cause. The value SRAM's clock arrived 149 ps after
its leaf buffer at SS, through the long wire behind a loaded BUFx8, and the
fakeram inputs need 50 ps of hold plus the 10% derate.

cts-2: SRAM leaf buffers and delay cells
----------------------------------------

Each SRAM now gets its own BUFx4 beside its clock pins, driven from the net
that feeds the nearest ungated leaf buffer, so the macro hangs one buffer
below the same branch as its neighbours. The HB delay cells, which the
synthesis dont-use list bars with the other weak cells, are freed for hold
repair only, and the hold margin is 5 ps::

    [INFO RSZ-0046] Found 9120 endpoints with hold violations.
        0 | ... | -183.063 | -135759.812 | u_kv_ingress/u_pool/g_slice[1].u_sram/u_macro/wdata_in[33]
    final | ... |  -34.425 |    -388.362 | u_softmax/u_adder/result[12]$_SDFF_PP0_/SE

What is left sits on SE pins, whose ``scan_en`` paths are constant in both
sign-off modes. With the functional constraints the block then had 13.7 ps
of setup slack at SS and global routing started from this database.

.. list-table::
   :header-rows: 1

   * - figure (placement estimate)
     - cts-1
     - cts-2
   * - hold endpoints before repair
     - 11,520
     - 9,120
   * - worst hold after repair (ps)
     - -157.0
     - -34.4 (SE pins)
   * - hold TNS after repair (ps)
     - -58,996
     - -388
   * - worst setup, core_clk at SS (ps)
     - not reached
     - 13.7

The tree of cts-2, measured by ``scripts/clock_tree_report.tcl`` with one
corner loaded at a time (latencies in ps, placement estimate):

.. list-table::
   :header-rows: 1

   * - corner
     - core_clk insertion (mean)
     - register skew
     - port registers to the mean
     - SRAM pins (mean)
     - ring_clk insertion
     - ring_clk skew
   * - SS
     - 364.5
     - 129.7
     - 66.8
     - 457.2
     - 98.5
     - 5.9
   * - FF
     - 214.1
     - 82.5
     - 39.4
     - 270.4
     - 57.0
     - 5.2

Open
----

The tree builder balanced the gated branches against the ungated registers
with 63 delay buffers, seven of them in series ahead of the register tree.
Taking those seven out of the cts-2 database (a trial at SS on the placement
estimate, not kept) moved the earliest late arrival at a register from
321.5 to 266.1 ps and left the latest at 465.3 ps. The spread therefore comes from the gated
branches themselves, whose latest registers sit behind clock gates with deep
subtrees, and not from the chain. It is also why so many scan links, which
join flops of different branches, needed hold buffers.

The port registers lie up to 66.8 ps from the mean at SS, over the 5% of the
period (58.8 ps) that sign-off allows. The SRAM clock pins arrive about 90 ps
after the register mean at SS, and their BUFx4 drives two 25 fF pins with a
slew of 124 ps at SS. The worst register clock pin
(``u_key_unpack/u_core/out_info[3]``) sees 92.2 ps at SS and 84.9 ps at FF,
over the 60 ps that sign-off allows ASAP7 at the typical corner, which was
not measured. A BUFx12f at the SRAMs, a slew limit on the leaf nets and a
tree whose gated branches are balanced by their depth are the next changes
to try. None was run before routing.
