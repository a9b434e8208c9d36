Clock tree from its first stages: cts-13 to cts-22
==================================================

In release 1.0 the ``core_clk`` tree had 343.9 ps of insertion delay and
71.0 ps of register skew at SS on the extracted block (signoff-8). The tree
builder chained six delay buffers in front of the 1,222 ungated registers to
match its own estimate of the 95 clock gates' subtrees, the balancing step
then delayed the gated branches by 44 ps on average to meet them, and the
port drove 65 um of wire to the builder's root buffer (66 ps). cts-13 to
cts-22 rebuild the tree from those causes. Each repeats the clock tree step on
the stitched database of signoff-8 (``7_stitch.odb``), cts-13 to cts-16 with
4 threads, cts-21 and cts-22 with 3 and the rest with 8. The figures are from ``make
clock-tree-report``'s script on the tree before hold repair
(``8_cts_tree.odb``), at SS with the placement estimate, and from the step's
own log. The placement estimate reads the tree longer than extraction: in
release 1.0 it gave 379.0 ps where the final block measured 343.9 ps.

Branch latencies
----------------

With the builder's delay buffers removed (cts-14), the branches lay 125 ps
apart at SS, with the late derate (269 to 394 ps). Two causes showed in the
paths:

- the trunk reached the north-west of the die about 40 ps later than the rest
  (value unpacking, KV ingress), with up to 14 branch points on one last
  trunk net;
- the ``ICGx1`` gates took 53 ps to drive their subtree's first buffer, with
  80 ps of slew, and the gates whose registers spread over 100 um had
  subtrees of 160 to 190 ps below them, against 75 to 90 ps below a small
  gate.

One path of cts-16 at SS (derated), from the port to a register of
``u_score_array/u_output_gate``::

     2   25.9   24.3   22.7 1204.6 ^ clkroot_core_clk/Y (BUFx16f_ASAP7_75t_L)
     2   13.3   23.7   53.6 1258.2 ^ clkbuf_1_0_0_core_clk_root/Y (BUFx12f_ASAP7_75t_L)
     2   11.6   19.0   28.6 1286.9 ^ clkbuf_2_0_0_core_clk_root/Y (BUFx12f_ASAP7_75t_L)
    14   40.2   43.6   34.5 1321.4 ^ clkbuf_3_0__f_core_clk_root/Y (BUFx16f_ASAP7_75t_L)
     1    6.2   79.8   53.0 1374.3 ^ u_score_array/u_output_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
     2    9.6   18.3   35.7 1410.0 ^ clkbuf_0_u_score_array/output_clk/Y (BUFx16f_ASAP7_75t_L)
     8   27.1   31.2   29.7 1439.7 ^ clkbuf_1_1__f_u_score_array/output_clk/Y (BUFx16f_ASAP7_75t_L)
    30   32.5   62.5   54.3 1494.0 ^ clkbuf_leaf_2_u_score_array/output_clk/Y (BUFx8_ASAP7_75t_L)

Attempts
--------

.. list-table:: Clock tree step on the stitched block of signoff-8, SS, placement estimate
   :header-rows: 1

   * - run
     - change
     - insertion (ps)
     - register skew (ps)
     - port registers from the mean (ps)
     - hold endpoints repaired
     - ``HB`` cells after the step
   * - cts-12 (release 1.0)
     - as built in signoff-8
     - 379.0
     -
     -
     - 2,958
     - 3,106
   * - cts-13
     - gates at their registers' centroid, 8 register stages, root buffer at the pin, builder's delay buffers kept
     - 343.8
     - 66.6
     - 38.4
     - 2,159
     - 2,280
   * - cts-14
     - builder's delay buffers removed, balancing one level at a time
     - 317.1
     - 86.0
     - 23.0
     - 1,535
     - 1,674
   * - cts-18
     - 16 stages, ``ICGx3``, builder's root buffer removed, balance cells up to ``HB4``, moves up first
     - 302.5
     - 55.6
     - 41.1
     - 1,758
     - 1,701
   * - cts-19
     - as cts-18, one branch of a trunk net changed a pass
     - 300.8
     - 59.7
     - 42.8
     - 1,739
     - 1,881
   * - cts-20
     - as cts-19, the furthest branch first, slow leaf drivers upsized before any split
     - 302.0
     - 36.3
     - 15.6
     - 1,606
     - 1,556
   * - cts-21
     - as cts-20, SRAMs balanced to 45 ps ahead, the KV input gate's branch 20 ps ahead
     - 301.9
     - 36.3
     - 15.5
     - 1,453
     - 1,459
   * - cts-22
     - as cts-21, scan chains linked leaf by leaf within each branch point
     - 301.9
     - 36.3
     - 15.5
     - 860
     - 875

The ``HB`` counts of cts-18 to cts-20 include the balance cells of that type
(44 in cts-20). cts-15 to cts-17 were trials of the balancing step and the
tree builder's settings, each on a tree saved just after the builder:

- cts-15 (one tree of 8 stages with ``ICGx1``): letting every branch take any
  trunk net within 60 um left the branches 98 to 106 ps off after eight
  passes; one level up with the buffer count chosen left 42 ps; changing 16
  branches a pass left 23 ps but still changed 16 every pass; moving all 44
  late branches up at once first loaded the upper trunk nets and spread the
  registers from 295 to 459 ps.
- cts-16: without the builder's root buffer the mean fell by 7 ps. Sink
  clusters of 30 at 60 um and of 40 at 80 um made no subtree shallower (the
  output gate's grew from 187 to 198 ps) and widened the spread inside a
  branch. ``ICGx4`` lowered the mean by 23 ps and ``ICGx3`` by 26 ps, with
  the latest branch at 358 ps against 394 ps.
- cts-17: 16 register stages in place of 8 cut their subtrees from 130-148 ps
  to 102-122 ps. The balance cells then included ``HB1xp67`` to
  ``HB4xp67`` (33 to 70 ps at SS with a 1.5 fF load, against 24 to 31 ps for
  ``BUFx2`` to ``BUFx4``), so that two cells in series cover up to 140 ps.

cts-20 left two causes of delay cells (``make hold-report`` on its tree, func
at FF): 298 input ports 22.5 ps short on average, almost all of them
``kv_data`` bits, whose registers capture a budget of 0 ps against the mean
arrival, and 305 scan links 4.3 ps short, 300 of them between two branch
points. cts-21 clocks the branch whose registers mostly capture input ports
(the KV ingress input gate, 256 of 256) 20 ps early, since those inputs had
over 100 ps of setup, and moves the SRAM target to 45 ps ahead, which put
the SRAMs 34 ps ahead of the mean where cts-20 had 25. cts-22 also orders the
leaf groups of each chain by branch point, so that a link between two leaves
still shares the clock path down to the branch. Global routing then repaired
731 endpoints after cts-20, 651 after cts-21 and 511 after cts-22, and its
worst setup was +14.9, +9.1 and +36.7 ps.

The flow keeps cts-22. In cts-19 the latest branch, the KV ingress input gate,
stayed 42 ps above the mean behind two balance cells: it shares a trunk net
with other branches, each pass changed one of them in dictionary order, and it
never came first. Ordering by lateness fixed that. The same branch also had
half its registers behind a leaf split, one stage later than the other half,
so a slow leaf net now gets a ``BUFx16f`` driver first and is split only if
that is not enough.

The SRAM clock buffers were hung on the nearest trunk net and balanced to 35
ps before the registers' target in cts-20, which left them 25 ps ahead of
the mean register arrival at SS (269.7 to 281.5 ps), and to 45 ps in cts-22,
34 ps ahead (255.2 to 281.4 ps). The setup of the paths into the
macros (``sram_write``) fell from 130.5 ps in release 1.0 to 91.9 ps at the
clock tree step, and the hold endpoints repaired there from 2,958 to 1,606.

Not checked here: the trials ran at SS with the placement estimate only, and
the balancing step does not converge to zero changes (cts-20 still changed 33
branches in its last pass, most of them SRAM branches and branches within 8
ps of the target). cts-21 and cts-22 ran with 3 threads, so the flow's run
at 8 threads does not repeat them exactly.

On the final block
------------------

The flow with cts-22 was built from the stitched block (global routing
route-13, detailed routing route-14, the ECO stage eco-17, which found
nothing to repair), and signoff-10 signed it off. ``make clock-tree-report``
on its extracted views:

.. list-table:: ``core_clk`` on the extracted final block, ps
   :header-rows: 1

   * - figure
     - target
     - release 1.0 (signoff-8)
     - release 1.1 (signoff-10)
   * - insertion at SS, TT, FF
     - at most 300 at SS
     - 343.9, 254.5, 204.2
     - 278.5, 213.0, 176.4
   * - register skew at SS, TT, FF
     - at most 45 at SS
     - 71.0, 52.6, 46.8
     - 45.6, 34.1, 28.6
   * - port registers to the mean at SS, TT, FF
     - within 58.8
     - 42.4, 31.0, 28.6
     - 13.6, 9.5, 11.2
   * - clock-pin slew at TT
     - at most 60
     - 39.8
     - 39.9
   * - balance cells or delay buffers in series
     - at most 2
     - 6
     - 2
   * - SRAM clock pins, mean at SS
     -
     - 350.5
     - 243.7

Skew misses its target by 0.6 ps. The final block's registers run from 255.6
to 301.2 ps at SS. The cause was not traced further than the clock tree
step, where the branch means lay within about 8 ps of the target and the
widest branches spread their own registers over up to 16 ps.

``make hold-report``, ``func`` at FF, misses before the clock tree step's
repair by class (``shift`` gives the same counts):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0 (cts-12)
     - release 1.1 (cts-22)
   * - data paths
     - 642
     - 46
   * - input ports
     - 319
     - 294
   * - scan links
     - 591
     - 56
   * - SRAM input pins
     - 629
     - 181
   * - total
     - 2,181
     - 577

After the step's repair one endpoint was left at -0.0 ps at FF, a scan link
between two branch points, which global routing repaired. The final block
holds 1,386 ``HB`` cells, 46 of them balance cells in the tree, against 4,751.
Clock power at TT rose from 4.47 to 4.78 mW (signoff-10); its cause was not
traced.

Clock power
-----------

Clock power at TT rose from 4.47 mW (signoff-8) to 4.78 mW (signoff-10),
although insertion fell. The final block's clock nets are driven by more
large buffers than in release 1.0: 669 ``BUFx16f`` and 170 ``BUFx12f``
against 610 and 132, and 391 ``BUFx8`` and 31 ``BUFx4`` against 502 and 149,
besides the 108 balance cells and the 95 ``ICGx3`` gates. In the sign-off
power run the builder's 1,733 buffers take 4.22 mW, the balance cells 0.20
mW, the SRAM clock buffers 0.18 mW and the gates 0.08 mW.

Three variants of the clock tree step were tried on the stitched block of
signoff-8, with 3 threads, after the release build. Each was judged by a
proxy, ``report_power`` at TT on the step's database with the placement
estimate and a default input activity of 0.1, which reads the clock network
at 5.02 mW for release 1.0's tree (cts-12) and 5.51 mW for cts-22, and by
``make clock-tree-report``'s script at SS.

.. list-table:: Clock tree step variants, TT proxy power and SS placement estimate
   :header-rows: 1

   * - run
     - change from cts-22
     - clock power proxy (mW)
     - insertion (ps)
     - register skew (ps)
     - hold endpoints repaired
   * - cts-22
     - as released
     - 5.51
     - 301.9
     - 36.3
     - 860
   * - cts-23
     - subtree roots ``BUFx12f`` in place of ``BUFx16f``
     - 5.18
     - 297.6
     - 42.1
     - 816
   * - cts-24
     - as cts-23, gates ``ICGx2``
     - 5.15
     - 301.5
     - 44.4
     - 928
   * - cts-25
     - as cts-23, no ``BUFx12f`` in the builder's list
     - 4.97
     - 333.0
     - 64.2
     - 974

Only cts-25 reads below release 1.0's tree, and it breaks the insertion and
skew targets. cts-23 scaled by the ratio of sign-off to proxy for cts-22
would give about 4.49 mW, still above 4.47 mW; it was not built further, so
that figure is an estimate. None of the three is in the flow.
