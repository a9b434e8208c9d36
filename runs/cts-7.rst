Hold buffers and insertion at the clock tree step: cts-7 to cts-12
==================================================================

cts-6 (``route-9.rst``) inserted 8,399 delay cells for 8,895 hold misses,
about 9.6% of the placed cells. cts-7 to cts-11 repeat the clock tree step on
the stitched database of that build (``build/flow5/7_stitch.odb``, commit
a218c6f) with 4 threads, and cts-12 is the clock tree step of the clean run
signoff-7. ``scripts/hold_report.tcl`` (``make hold-report``) times the tree
just before hold repair (``8_cts_tree.odb``) and after it (``8_cts.odb``),
one corner a session, with placement-estimated wires. It splits each miss
into the launch and capture clock arrivals, the derate below the last clock
net that both paths share, the data path and the library hold time, and
places the register pair on the tree.

Cause
-----

cts-7 repeated cts-6 exactly (8,895 endpoints, 8,399 cells). Before repair,
in ``func`` at FF, the misses were:

.. list-table::
   :header-rows: 1

   * - class
     - misses
     - mean slack (ps)
     - skew
     - derate below the common net
     - data path
     - library hold
   * - scan link, across clock gates
     - 4,082
     - -7.8
     - 3.4
     - 21.3
     - 30.8
     - 5.9
   * - scan link, below one clock gate
     - 332
     - -19.9
     - 7.9
     - 31.6
     - 34.0
     - 6.4
   * - data, across clock gates
     - 645
     - -4.0
     - 9.5
     - 19.4
     - 38.3
     - 5.3
   * - data, below one clock gate
     - 57
     - -12.3
     - 18.7
     - 31.6
     - 52.4
     - 6.4
   * - SRAM input pins
     - 647
     - -28.0
     - 9.8
     - 30.5
     - 70.2
     - 50.0
   * - input ports
     - 319
     - -39.6
     - 
     - 
     - 
     - 

A scan link from ``QN`` to the next ``SI`` has about 31 ps of data path at
FF. With the 8 ps hold uncertainty and 6 ps of library hold time, it fails
as soon as the derate on its two clock paths below their last common net
passes about 17 ps, and that happens whenever the two flops hang below
different clock gates, since their paths then part near the root. The chains
were stitched by location before the tree existed, and 9,654 of their 13,204
links joined flops on different leaf nets. The ``SI`` hold check is timed in
``func`` too, so these links fail there even though ``scan_en`` is low. The
16-lane block of cts-3 had as many misses (10,225), but its repair stopped on
the ``scan_en`` pins after 88 buffers, so its count was never comparable.

In ``shift`` only 85 misses show at FF. With ``scan_en`` high every clock
gate's test enable is held at 1, and OpenSTA then passes no clock edge
through the gate, so the gated registers (91% of them) are left untimed
there. The repair therefore works in ``func`` with ``scan_en`` released,
which times every ``SI`` pin, and sign-off times both modes in full.
The ``shift`` counts of this record leave out every gated register, and the
cause given here is not the whole one (section Correction of the shift
counts).

Fix
---

The clock tree step now links each chain again once the tree is built
(``flow/scan_order.tcl``). Each chain keeps its flops. They are grouped by
clock leaf net, the groups follow the chain's old path, and each group is
walked from the flop nearest the last one linked. Links on one leaf net went
from 3,550 to 11,284 and links across leaf nets from 9,654 to 1,920. The
chains' length between flops grew from 31,589 um to 66,246 um.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - misses before repair, func FF
     - misses before repair, func SS
     - endpoints repaired (5 ps margin)
     - delay cells
   * - cts-7
     - as cts-6
     - 6,082
     - 2,489
     - 8,895
     - 8,399
   * - cts-8
     - chains by leaf net
     - 2,066
     - 705
     - 2,808
     - 2,975
   * - cts-12
     - as cts-8, with each leaf group walked from the nearest flop, in signoff-7
     - 2,181
     - 759
     - 2,958
     - 3,107

In cts-8 the scan links left 492 misses at FF, 432 of them on the 1,920
links between leaf nets. The other misses do not come from the chains:

- the 629 SRAM input pins carry a library hold time of 50 ps, so every path
  into them needs about two delay cells at FF whatever the tree does;
- the 319 data input ports have a minimum input delay of 0 ps against the
  mean clock arrival, and the port register's capture clock carries the
  whole insertion delay with the late derate and no common path, so each
  needs 40 ps of delay at FF;
- 626 register paths between different clock gates' subtrees are short
  functional paths (39 ps of data at FF) with 20 ps of derate.

About 2,500 delay cells are therefore left for these three classes, near 3%
of the cells.

In signoff-7 global routing then added 1,645 delay cells with its 15 ps
margin, against 253 in route-9. 694 of them feed a scan input. A link on one
leaf net has about 31 ps of data path at FF against 8 ps of uncertainty and
about 6 ps of hold time, so it keeps roughly 15 ps, which the clock tree
step's 5 ps margin accepts and global routing's margin often does not. The final block
holds 4,751 ``HB`` delay cells (5.8% of its 81,247 placed cells), against
11,479 (13.1% of 87,921) in signoff-6. Hold after repair, from sign-off on
the extracted block of signoff-7, is +9.2 ps at SS, +7.7 ps at TT and +1.4
ps at FF in both modes.

.. list-table:: Misses before the clock tree step's repair, cts-12 (signoff-7)
   :header-rows: 1

   * - mode and corner
     - misses
   * - ``func`` at SS
     - 759
   * - ``func`` at FF
     - 2,181
   * - ``shift`` at SS
     - 41
   * - ``shift`` at FF
     - 84

Two further attempts were not taken into the flow.

- cts-10 clocked the SRAMs 40 ps ahead of the registers in the balancing
  step. It needed 1,300 delay cells, but the SRAM clock pins spread over
  80.9 ps, the balancing target drifted 14 ps later and the register skew
  rose from 70.0 to 76.8 ps at SS. The session then stopped in its reports
  with an invalid command name, which did not happen in the same step
  without the SRAM offset. The sram_write setup slack (88.6 ps at global
  route in route-9) would also have shrunk by the offset.
- cts-9 balanced every ungated leaf net as a branch against the mean of all
  registers. The loop did not settle (74 ps off after eight passes) and
  ``repair_design`` then crashed (signal 11).

Insertion and skew
------------------

``scripts/clock_tree_report.tcl`` now splits each register's clock latency
by stage. At SS on the cts-8 tree (placement estimate, in ps):

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - port to root buffer
     - trunk
     - clock gate
     - balance buffers
     - leaf
     - total
     - stages
   * - all
     - 13,111
     - 83.9
     - 192.1
     - 23.2
     - 41.0
     - 38.9
     - 379.0
     - 10.6
   * - ungated
     - 1,222
     - 74.7
     - 254.8
     - 0
     - 0
     - 52.5
     - 381.9
     - 12.0
   * - gated
     - 11,889
     - 84.8
     - 185.7
     - 25.6
     - 45.2
     - 37.5
     - 378.7
     - 10.4

The ungated registers see 69 ps more trunk than the gated ones. The tree
builder puts 32 delay buffers (``delaybuf_*``) on the top-level leaf nets to
match its own estimate of the clock gates' subtrees, and the balancing step
then delays the gated branches by 45 ps on average to meet the ungated mean.
The worst setup path of signoff-6 loses 86 ps to this: it is launched through
six of those buffers (396 ps) and captured behind a clock gate (310 ps). The
port's 84 ps come from the locked ``BUFx2`` driver of ``core_clk`` and the
65 um from the pin to the root buffer.

cts-11 removed the builder's delay buffers before balancing. Insertion fell
from 379.0 to 326.3 ps and the trunk from 192 to 123 ps, but eight balancing
passes moving one level at a time did not settle: skew rose to 173.8 ps and
the port registers lay 92.7 ps from the mean, over the 58.8 ps allowed. It
needed 3,150 delay cells. A balancing step that can move a branch several
levels at once is the next thing to try, and the tree of the flow is left as
cts-8 built it.

Correction of the shift counts
------------------------------

OpenSTA does pass a clock through a clock gate whose test enable is held at
1, but only its falling edge. The kit's ``ICGx*`` views give ``CLK`` to
``GCLK`` a default arc, which carries both edges, and a second arc for the
fall only under the condition ``(ENA) + (!ENA * SE)``. With ``scan_en`` at 1
that condition is true, and OpenSTA then disables the default arc. This is
``report_edges`` on the gate of the value unpacker's first payload entry, in
``shift`` at FF on ``8_cts_tree.odb``::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 12.95:14.49
      v -> v 12.36:13.79
    CLK -> GCLK combinational
      Disabled by constant
      Condition: !ENA*!SE
      v -> v 12.48:13.93
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 12.36:13.79

No rising edge reaches a gated register, so 11,889 of the 13,228 register
clock pins had no clock arrival and none of their checks was timed. The
count is the same with ``set_logic_one`` on ``scan_en`` in place of the case
analysis. In ``func``, and with ``scan_en`` released, the condition is
unknown and the default arc stays in use, so every register is clocked there
and the clock tree step's repair was not affected. The sign-off command
reads these cells without the condition and times all 13,228 registers in
both modes. Its ``shift`` hold report at FF on the release 1.0 block has a
scan link between two gated registers as its second worst path
(``u_weighted_sum/g_entry[1].stored_sum[2]`` to the ``SI`` pin of
``u_value_unpack/u_core/u_payload/g_entry[0].stored[218]``, +2.4 ps).

``scripts/hold_report.tcl`` and ``scripts/worst_paths.tcl`` now read every
SEQ library from a copy in the build folder without that condition
(``scripts/clock_gate_views.tcl``), and they stop when a register clock pin
has no clock arrival. ``make hold-report`` ends with a run on the kit's
views, which must fail::

    FAIL 11889 of 13228 register clock pins have no clock arrival in shift at FF, first u_config_ring/holding_blocks[0]$_DFF_P_/CLK

hold-1 is the report of commit 9f26775 and hold-2 the corrected one, both on
``8_cts_tree.odb`` and ``8_cts.odb`` of the release 1.0 build (signoff-8),
which are the same files as cts-12's in signoff-7. Each corner and mode ran
in a session of its own with 2 threads and placement-estimated wires. The
misses are given by class as scan, data, SRAM and input, then in total.

.. list-table:: Hold misses, hold-1 and hold-2
   :header-rows: 1

   * - database
     - mode
     - corner
     - hold-1
     - hold-2
   * - ``8_cts_tree``
     - ``func``
     - SS
     - 210, 17, 252, 280 (759)
     - 210, 17, 252, 280 (759)
   * - ``8_cts_tree``
     - ``func``
     - FF
     - 591, 642, 629, 319 (2,181)
     - 591, 642, 629, 319 (2,181)
   * - ``8_cts_tree``
     - ``shift``
     - SS
     - 0, 0, 0, 41 (41)
     - 210, 17, 252, 280 (759)
   * - ``8_cts_tree``
     - ``shift``
     - FF
     - 1, 0, 37, 46 (84)
     - 591, 642, 629, 319 (2,181)
   * - ``8_cts``
     - ``func``
     - SS
     - 0
     - 0
   * - ``8_cts``
     - ``func``
     - FF
     - 0, 0, 0, 26 (26)
     - 0, 0, 0, 26 (26)
   * - ``8_cts``
     - ``shift``
     - SS
     - 0
     - 0
   * - ``8_cts``
     - ``shift``
     - FF
     - 0
     - 0, 0, 0, 26 (26)

In hold-2 every ``shift`` report equals the ``func`` report of the same
database and corner, class by class and in every mean, since hold does not
depend on the period and both modes keep the same checks. The ``func``
reports are the same in hold-1 and hold-2. Of the 4,082 scan links across
clock gates that failed before the chains were linked again (cts-7), none
could show in ``shift`` with the kit's views, because the capturing flop of
each is below a clock gate. The 85 of cts-7 were not rerun.

``make worst-paths`` had the same fault. On the final block of signoff-8
with the views' SPEF, its worst hold path in ``shift`` at FF is now the
``func`` one (+1.4 ps on ``wdata_in[61]`` of an ingress SRAM), where it had
been +11.6 ps on ``waddr_in[2]``. The shift timing reports of ``make views``
still come from the kit's views. TT was not run, and ``make hold-report``
itself was not run as one command, only its sessions and its failing run.
