SCUTUM-ATTN integration notes
=============================

SCUTUM-ATTN (``scutum_attn``) is one of the 64 decode attention engines of the
inference die. It is hardened flat on ASAP7 for 1,176 ps (850 MHz) at SS,
0.63 V, 100 C, and you receive it as a hard partition. The block takes
compressed key and value blocks on its north edge and query heads on its west
edge, returns BF16 attention outputs on its east edge, and is configured
through a daisy-chained ring on its south edge. These notes give what you need
to place, route, time and power it in the top. The SCUTUM-ATTN interface
document gives what happens at each port, and the SCUTUM-ATTN specification
gives the design.

Every figure taken from a run names that run. These notes describe release
2.1, release 2.0's block laid out again with ``scan_en`` timed in the mode
``shift`` (section Changes in release 2.1). Release 2.0 rebuilt the block
from synthesis with the function of release 1.2 in its RTL and 89 clusters
of spare cells (section Changes in release 2.0). The figures of release 2.1
come from signoff-17, the sign-off command with ``--record`` on the block in
``build/flow`` and its views from ``make views``, which gave SIGNOFF PASS with
30 checks passed, and from the project's own checks on the same block.
Figures of release 2.0 (signoff-14), release 1.2 (signoff-12) and earlier
releases are named as such.

Outline and pins
----------------

The outline is a 3:2 rectangle, fixed since the RTL freeze. Place the block in
R0, because each edge faces its own neighbour, with its origin on a multiple of
48 nm in both directions. Its signal pins then stay on your M4 and M5 tracks.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 208.170 x 138.780 um (28,889.8 um2)
   * - core
     - 206.010 x 136.620 um, inset by 1.08 um on every side
   * - routing inside the block
     - M1 to M7, blocked over the whole outline in the abstract LEF
   * - routing over the block
     - M8 and M9, which belong to the top
   * - supply pins
     - 19 VDD and 19 VSS straps on M7 (section Power grid and IR drop)

Every signal pin is a box 24 nm wide and 192 nm deep from the die edge,
centred on a 48 nm track. The pins of each edge are spread evenly over the span
in the table, in the order given, from west to east on the north and south
edges and from south to north on the west and east edges. The counts were read
from the final database of signoff-6, 413 signal pins in all. The pin plan
is unchanged since, and ``make check-lef`` held the LEF of signoff-17 to it.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order
     - pins
     - layer
     - span (um)
     - pin spacing (um)
   * - north
     - ``kv_valid``, ``kv_ready``, ``kv_data[0]`` to ``kv_data[255]``
     - 258
     - M5
     - x = 1.260 to 103.884 (west half)
     - 0.384 or 0.432
   * - west
     - ``query_valid``, ``query_ready``, ``query_data[0]`` to
       ``query_data[31]``
     - 34
     - M4
     - y = 61.596 to 95.196 (above the query SRAM)
     - 1.008 or 1.056
   * - east
     - ``out_valid``, ``out_ready``, ``out_data[0]`` to ``out_data[63]``
     - 66
     - M4
     - y = 5.820 to 99.372 (below the accumulator SRAM)
     - 1.392 or 1.440
   * - south
     - ``scan_in[0]`` to ``scan_in[15]``, ``ring_in_valid``,
       ``ring_in_data[0]`` to ``ring_in_data[7]``, ``ring_clk``,
       ``ring_rst_n``, ``core_clk``, ``core_rst_n``, ``ring_out_valid``,
       ``ring_out_data[0]`` to ``ring_out_data[7]``, ``scan_en``,
       ``scan_out[0]`` to ``scan_out[15]``
     - 55
     - M5
     - x = 63.228 to 144.972 (middle 40%)
     - 1.488 or 1.536

On the south edge ``ring_clk`` is at x = 101.052 um and ``core_clk`` at
x = 104.076 um.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - clocks
   * - ``core_clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - everything but the ring, and scan chains 0 to 14
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - the ring hop, the ring registers, the ring side of the crossings, and
       scan chain 15

The two clocks are asynchronous. Every crossing between them is inside the
block, and no port or scan chain mixes them, so you need no timing between
them at the block. The block is timed with 35 ps of setup and 8 ps of hold
uncertainty and a 5% OCV derate.

The port budgets count from the mean clock arrival at the block's registers
(section Port budgets), so the block's insertion delay does not eat into them.
You must balance it in your tree. The edge must reach the block's clock pin
earlier than the neighbours' registers by the insertion delay, so that the
mean arrival at the block's registers lines up with the clock at the
neighbours. The port registers are held within 5% of the period (58.8 ps) of
that mean at every corner.

The figures below come from the project's clock tree report
(``make clock-tree-report``) on the final block, timed one corner at a time
with the SPEF of the hand-off views. Insertion delay is the mean arrival over
every register of the clock. The port registers are the 400 registers on
``core_clk`` ports and the 21 on ``ring_clk`` ports.

.. list-table:: Insertion delay and skew in ps, signoff-17
   :header-rows: 1

   * - clock
     - corner
     - insertion delay
     - earliest to latest register
     - register skew
     - port registers to the mean
   * - ``core_clk``
     - SS
     - 274.1
     - 244.8 to 302.3
     - 57.5
     - 20.8
   * - ``core_clk``
     - TT
     - 208.4
     - 186.7 to 228.5
     - 41.8
     - 12.6
   * - ``core_clk``
     - FF
     - 171.9
     - 154.0 to 187.8
     - 33.7
     - 11.1
   * - ``ring_clk``
     - SS
     - 85.7
     - 80.1 to 92.9
     - 12.8
     - 5.7
   * - ``ring_clk``
     - TT
     - 64.4
     - 58.7 to 71.7
     - 13.0
     - 5.8
   * - ``ring_clk``
     - FF
     - 53.1
     - 47.0 to 60.8
     - 13.8
     - 6.0

The worst clock-pin slew of the registers is 51.1 ps at SS, 39.3 ps at TT and
35.2 ps at FF, against a limit of 60 ps at TT. At SS the insertion splits
into 29.9 ps from the port to the root buffer's output, 144.5 ps of trunk,
27.4 ps in the clock gates, 36.4 ps of balance cells and 36.1 ps of leaf
(means over every register, signoff-17). The SRAM clock pins arrive about
33 ps ahead of the registers at SS, at 241.4 ps on average at SS, 184.8 ps
at TT and 153.4 ps at FF. The insertion delay is 0.2 ps longer than that of
release 2.0 (273.9, 208.2 and 171.7 ps, signoff-14) and 4.5 to 4.7 ps
shorter than that of release 1.2 (278.6, 213.0 and 176.4 ps, signoff-12).
The block's Liberty models are new, so a top balanced to the views of an
earlier release must be checked again.

Port budgets
------------

A port's budget is the part of the cycle that you may use outside the block,
as input delay for inputs and output delay for outputs. The block gets the
rest of the cycle less the 35 ps setup uncertainty. Every minimum delay is 0,
so the block meets hold with no delay outside.

Both SDC files count every budget from the clock arrival at the block's
registers, not from its clock pin. They set each port delay with
``-reference_pin`` at the register whose arrival is nearest the clock's mean
arrival at every corner. The procedure ``at_mean_arrival`` of the sign-off
command's SDC library (``/opt/signoff/sdc.tcl``, sourced by both files) picks
that register once the tree is built, and before it the delays count from the
ideal clock. The sign-off run checks that the port registers lie within
58.8 ps of the mean. In ``shift``, where ``scan_en`` reaches every register,
all registers count as port registers, against 5% of 10 ns, and they lie
within 29.3 ps of the mean at SS (signoff-17).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget in ``func``
     - left inside
     - budget in ``shift``
     - left inside
   * - north: ``kv_valid``, ``kv_data``, ``kv_ready``
     - ``core_clk``
     - 765 ps (65%)
     - 376 ps
     - 6.5 ns (65%)
     - 3.465 ns
   * - west: ``query_valid``, ``query_data``, ``query_ready``
     - ``core_clk``
     - 530 ps (45%)
     - 611 ps
     - 4.6 ns (46%)
     - 5.365 ns
   * - east: ``out_valid``, ``out_data``, ``out_ready``
     - ``core_clk``
     - 590 ps (50%)
     - 551 ps
     - 5.1 ns (51%)
     - 4.865 ns
   * - ring: ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4 ns (40%)
     - 5.965 ns
     - 4 ns (40%)
     - 5.965 ns
   * - ``scan_en``, ``scan_in[0]`` to ``[14]``, ``scan_out[0]`` to ``[14]``
     - ``core_clk``
     - 470.4 ps (40%)
     - 670.6 ps
     - 4 ns (40%)
     - 5.965 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - 4 ns (40%)
     - 5.965 ns
     - 4 ns (40%)
     - 5.965 ns

``scan_en`` is timed in the mode ``shift`` only, with its 4 ns budget and a
minimum delay of 0, to 13,317 endpoints: the ``SE`` pins of the scan
flip-flops and the test enables of the clock gates, 109 of them on
``ring_clk``. Its worst setup slack is +3,967.8 ps at SS and its worst hold
slack +13.4 ps at FF and +51.4 ps at SS (signoff-17, ``make worst-paths``),
so it needs no minimum delay outside. It reaches the farthest clock gate
through up to 46 buffers in series, its port buffer included, and settles 1.63 to 1.70 ns after the
``core_clk`` edge at SS (the setup values of the Liberty models), so it
cannot change within a functional cycle: in ``func`` hold it at 0.

The reset pins are asynchronous (section Resets). The block is timed with a
``BUFx2_ASAP7_75t_L`` driving every input and 5 fF on every output. A weaker
driver or a heavier load must come out of your budget. Every input except the
two clocks enters through a ``BUFx2_ASAP7_75t_L`` port buffer.

Where two engines are connected directly on the ring, their budgets overlap,
because each engine may use up to 6 ns of the 10 ns cycle inside. Time that
connection with the early and late Liberty models of both engines (section
Hand-off views), which give the ring outputs' earliest and latest
clock-to-output delays and the ring inputs' setup and hold values at SS and
FF.

Path of out_ready
-----------------

Every data input and output is registered at its edge, and ``kv_ready`` and
``query_ready`` come straight from flip-flops. ``out_ready`` is the exception,
because a registered ready would repeat or drop beats. From its pin it passes
the port buffer, and on most paths one hold buffer, into the load logic of
the output FIFO. The east register loads when ``out_valid`` is low or
``out_ready`` is high, and the FIFO pops when it loads and is not empty.
Within the same cycle the path ends at the nine endpoints below.

.. list-table::
   :header-rows: 1

   * - endpoint in ``u_output_stage/u_fifo``
     - function
   * - ``count[3:0]``
     - FIFO fill count, which sets the global stall in the next cycle
   * - ``u_data_gate/u_icg`` enable
     - clock gate of the 64 ``out_data`` registers
   * - ``read_pointer[2:0]``
     - FIFO read pointer
   * - ``out_valid``
     - east valid register

The worst setup path from ``out_ready``, to ``count[3]``, has +131.1 ps of
slack at SS with the full 590 ps outside (signoff-17, ``make worst-paths``).
The worst hold path, to ``count[0]``, has +51.5 ps at SS with 0 ps outside
(signoff-17, the ``func`` hold report of ``make views``). The slacks of the
other endpoints were not reported for release 2.1. The writeback unit must
therefore deliver ``out_ready`` from its own register within the 590 ps
budget, counted from the mean clock arrival at the block's registers.

Resets
------

Both resets are active low and asynchronous at the pin. Each passes a
two-flip-flop synchronizer in its own domain and acts as a synchronous reset
inside, so its clock must run while the pin is low. You can treat both
reset pins as asynchronous in your timing.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum low time
     - internal reset after the pin, both edges
   * - ``core_rst_n``
     - ``core_clk``
     - 8 cycles (9.4 ns at 1.176 ns)
     - 3 cycles
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 cycles (40 ns)
     - 2 cycles

At power-up, apply both resets before you release ``core_rst_n``. You can
then release them in either order. While ``ring_rst_n`` is low the core uses
the reset value of ``CONTROL``, so a core released first starts with the
engine enabled and can take transfers while the ring is still in reset, and
it follows ``CONTROL`` again two or three ``core_clk`` cycles after
``ring_rst_n`` rises. Release 1.1 required ``core_rst_n`` to be released no
earlier than ``ring_rst_n`` (finding R16 of the SCUTUM-ATTN design review).
Release 1.2 removed that order, and releases 2.0 and 2.1 have the same logic
in their RTL. At power-up the neighbours must still ignore ``kv_ready``,
``query_ready`` and ``out_valid`` until the internal core reset has acted,
three ``core_clk`` cycles after ``core_rst_n`` falls.

You can reset either domain alone. After a core reset alone, the north, west
and east neighbours must restart at a block or packet boundary, and the
decode sequencer must load the queries again. A ring reset alone returns the
ring registers to their reset values, which enables the engine again. The
SCUTUM-ATTN interface document, section Resets, gives each case.

Scan
----

The block has full scan in 16 chains, each with its own ``scan_in`` and
``scan_out`` port and all sharing ``scan_en``. No chain crosses clocks. In the
mode ``shift`` both clocks run at 10 ns (100 MHz), with ``scan_en`` high in
the shift cycles, which also opens every clock gate through its test enable,
and low in each capture cycle. The longest chain loads in 875 cycles
(8.75 us). The ``shift`` constraints leave ``scan_en`` free, so its paths to
every ``SE`` pin and test enable are timed against its budget (section Port
budgets), and the Liberty models carry its setup and hold arcs. In
functional mode ``scan_en`` must be held at 0, which the functional timing
assumes.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in each
     - ``scan_out`` against ``scan_in``
   * - 0 to 3, 5 to 8, 10 to 13
     - ``core_clk``
     - 874
     - not inverted
   * - 4, 9, 14
     - ``core_clk``
     - 875
     - inverted
   * - 15
     - ``ring_clk``
     - 109
     - inverted

The counts come from the chain list of the release 2.1 block, 13,222 flops
in all, and ``make check-scan`` flushed every chain of it (signoff-17). Every
flop drives the next scan input from its inverted output, so a chain inverts
its data once per flop. The chains are reordered after the clock tree, leaf
net by leaf net, so that nearly every link joins two flops on one clock leaf.
The flow writes the order and the inversion of every flop to
``build/flow/reports/scan_chains.txt``, which your pattern generation needs.
The chains were stitched again for release 2.0, and release 2.1's flow wrote
its list again, so use the list of the release that you integrate. The 178 spare flip-flops (section Spare cells) are on
no chain.

Configuration ring
------------------

Connect ``ring_out_valid`` and ``ring_out_data`` of one engine to
``ring_in_valid`` and ``ring_in_data`` of the next. Each engine forwards a
byte two ``ring_clk`` cycles after it arrives, and serves a write or read
packet whose hop count is zero. To reach the engine that is n places down the
chain from the sender, send the packet with hop count n (0 for the first
engine). It goes on down the chain as a reply. Packets, registers and their
reset values are in the SCUTUM-ATTN interface document, section Ring.

Power at TT
-----------

Sign-off computes the block's power at TT in the mode ``func`` from the
activity of the testbench's workload run (``+test=workload``, seed 1, 58.5 us
of ``core_clk`` at 1.176 ns). That run has no cell delays, so glitch power is
left out.

.. list-table:: Power on the workload run in mW, signoff-17
   :header-rows: 1

   * - part
     - power
   * - clock network
     - 4.86
   * - sequential cells
     - 5.57
   * - combinational cells
     - 7.32
   * - SRAM macros, from their own Liberty views
     - 31.07
   * - total
     - 48.82

Of the total, 40.69 mW is internal power, 6.96 mW switching and 1.17 mW
leakage. The macros take 64%. Their power is that of the platform's SRAM
abstracts and is not characterized, so every power figure is an estimate.
Earlier limits added a fixed 15 mW to the macros on top of their own views
(signoff-6 read 63.59 mW); the limits no longer do.

Power grid and IR drop
----------------------

The block's grid has M1 and M2 rails following the cell rows and straps on
M5, M6 and M7, with an M5 grid over each SRAM. The M7 straps run vertically
over the whole core and are the block's power pins.

.. list-table::
   :header-rows: 1

   * - net
     - M7 strap centres (x, um)
     - strap width
     - strap length (y, um)
   * - VSS
     - 3.080 + 10.8 k, for k = 0 to 18
     - 0.544 um
     - 1.071 to 137.709
   * - VDD
     - 3.944 + 10.8 k, for k = 0 to 18
     - 0.544 um
     - 1.071 to 137.709

The static IR drop is analysed with ideal sources where your M8 straps cross
the block's M7 straps. The analysis assumes horizontal M8 straps at a pitch of
20 um for each rail, VDD and VSS half a pitch apart, at the positions below in
block coordinates. That gives 7 crossings on each of the 19 straps, 133 feed
points for each rail, listed in ``signoff/scutum_attn.power.toml``.

.. list-table::
   :header-rows: 1

   * - net
     - your M8 straps (y, um)
     - feed points
   * - VDD
     - 6.080 + 20 j, for j = 0 to 6
     - 133
   * - VSS
     - 16.080 + 20 j, for j = 0 to 6
     - 133

You must feed every one of those crossings with V7 vias from an M8 strap
that your M9 grid supplies. The drop in your M8 and M9 straps and in the
vias down to M7 is not in the block's figure, and it adds to it. If your M8
grid over the block is sparser or placed elsewhere, the block's figure no
longer holds. The feed points must then be written again for your grid
(``make feed-points`` writes them from the block's M7 straps at the 20 um
pitch above) and the drop analysed again.

The block's limit is a static drop of 3% per rail from the feed points, at
0.7 V.

.. list-table:: Static IR drop on the workload run
   :header-rows: 1

   * - rail
     - worst drop
     - where
   * - VDD
     - 1.61% (11.3 mV), signoff-17
     - ingress SRAM ``u_kv_ingress/u_pool/g_slice[0]`` at (19.246, 111.408)
   * - VSS
     - 1.56% (10.9 mV), signoff-17
     - the same SRAM

The drops of the block and of your grid add, so the chip's IR-drop limit
must be shared between the two levels. If the chip's limit is also 3% per
rail, your grid over the block may drop at most what the block leaves (1.39%
VDD and 1.44% VSS at signoff-17).

SRAM timing view
----------------

The eight SRAM macros of the ASAP7 platform have a typical timing view only,
which the flow uses at every corner. Both SDC files therefore give them a
10% derate (0.90 early, 1.10 late on cell delay) against the 5% of every other
cell. Every timing figure that rests on the macros, such as paths to and from
their pins and the block's internal setup slack, is an estimate. No port path
passes through a macro, because every port is registered at its edge.

Spare cells
-----------

The block carries 89 clusters of spare cells, so that a functional fix after
tape-out can be made in metal and vias alone. The clusters stand on a
staggered lattice of 26 um over the core, and every standard-cell row site
lies within 21 um (Manhattan) of a cluster's center; the farthest lies 18.9
um away. The floorplan picture in the README draws them in black. The place
of every spare cell is in ``handoff/scutum_attn_spares.tsv`` (cluster,
instance, cell, x and y of its origin in um, orientation), a copy of the
flow's ``reports/spare_plan.tsv`` that ``make handoff`` writes.

Each cluster holds 17 LVT cells in two stacked rows of 4.266 um, 2.30 um2 in
all: ``TIELOx1`` and ``TIEHIx1``, two ``SDFHx1`` scan flip-flops, an
``ICGx3`` clock gate, ``INVx1``, ``INVx4``, ``BUFx2``, ``BUFx4``,
``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``XOR2x1``, ``AOI21x1``,
``OAI21x1`` and ``AO22x1`` (a 2:1 multiplexer with the ``INVx1`` on the
select). The cells are named ``spare_<n>_<class>`` and their tie nets
``spare_<n>_low`` and ``spare_<n>_high``. Every input is tied by the
cluster's own tie cells, every output is open, and the flip-flops' and the
clock gate's clock pins are tied, so the spares draw only leakage (about
1.1 uW in all at TT) and are not on the clock tree or the scan chains. They
are fixed and marked dont_touch. The SCUTUM-ATTN specification (section
Floorplan, Spare cells) gives the derivation of the distance rule and the
tie states.

To make a metal-only change:

#. Start from the released block's final database, and pick the nearest
   cluster to the cells that the fix touches. A leg of new wire longer than
   21 um needs a repeater from a cluster on the way.
#. Disconnect the spare's inputs from the tie nets and connect them and its
   output to the nets of the fix; cut the old connections. Keep every cell
   where it is and add none.
#. Clock a spare flip-flop from the leaf of the register that captures its
   output, or from an ungated leaf ahead of every clock gate only for a
   register that must run through a stall, such as a synchronizer; move its
   ``SE`` to the scan enable net and link its ``SI`` into the chain of that
   leaf. Hang a spare clock gate one level above the leaf of its registers,
   with ``SE`` on the scan enable net and at most 24 registers.
#. Route the changed nets incrementally, and judge the result with the
   sign-off configuration of the block and a ``[frozen]`` table that keeps
   the base layers:

   .. code-block:: toml

      [frozen]
      start = "release-2.1/6_final.odb"
      keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

   ``base_layers`` fails on any cell added, moved or resized, fill included,
   so a passing run is a metal-only change.

A fix at the full distance adds up to 88 ps of wire delay at SS with the
weakest drivers, and the spare gate 20 to 46 ps more, so it needs about 135
ps of setup slack on the path that it changes; use a nearer cluster on a
tighter path.

Hand-off views
--------------

``make views`` (script ``flow/views.tcl``) writes every view of the
release 2.1 block into ``build/flow/views``, and ``make signoff`` builds them
too. Each corner and mode is written in an OpenROAD session of its own, so a
fast view carries fast delays only. The committed copies of the LEF and of
the four Liberty models of release 2.1 are in ``handoff/``
(``scutum_attn.lef``, ``scutum_attn_SS_early.lib``,
``scutum_attn_SS_late.lib``, ``scutum_attn_FF_early.lib``,
``scutum_attn_FF_late.lib``), with the list of spare cells
(``scutum_attn_spares.tsv``). In signoff-17 each of them equalled the file
built from the block. Those of release 2.0 are in ``handoff/release-2.0/``,
those of release 1.2 in ``handoff/release-1.2/`` and those of release 1.1 in
``handoff/release-1.1/``. The LEF is the same file in all four releases, and
so is the spare list in releases 2.0 and 2.1. The Liberty models of release
2.1 replace the older ones. The table names the files of the release 2.1
block in ``build/flow/views``.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/flow/views``
     - written by
     - corner
     - mode
   * - GDS
     - ``scutum_attn.gds``
     - ``make views``, a copy of the final GDS
     - any
     - any
   * - abstract LEF
     - ``scutum_attn.lef``
     - ``make views``, ``flow/views.tcl``
     - any
     - any
   * - Liberty, early and late
     - ``scutum_attn_SS_early.lib``, ``scutum_attn_SS_late.lib``
     - ``make views``, ``flow/views.tcl``
     - SS
     - ``func``
   * - Liberty, early and late
     - ``scutum_attn_FF_early.lib``, ``scutum_attn_FF_late.lib``
     - ``make views``, ``flow/views.tcl``
     - FF
     - ``func``
   * - gate netlist
     - ``scutum_attn.v``
     - ``make views``, ``flow/views.tcl``
     - any
     - any
   * - SPEF
     - ``scutum_attn_SS.spef``, ``scutum_attn_TT.spef``,
       ``scutum_attn_FF.spef``
     - ``make views``, ``flow/views.tcl``
     - SS, TT, FF
     - any
   * - SDC
     - ``scutum_attn_func.sdc``, ``scutum_attn_shift.sdc``
     - ``make views``, copies of ``constraints/func.sdc`` and
       ``constraints/shift.sdc``
     - any
     - ``func``, ``shift``
   * - timing reports
     - ``scutum_attn_MODE_setup_CORNER.txt``,
       ``scutum_attn_MODE_hold_CORNER.txt``
     - ``make views``, ``flow/views.tcl``
     - SS, TT, FF
     - ``func``, ``shift``

The GDS holds the SRAM macros as empty cells of their LEF names, because the
platform's SRAMs have an abstract only. The LEF has the signal pins on M5
(north, south) and M4 (west, east), the supply pins on the M7 straps and
obstructions on M1 to M7 over the whole outline, pins and straps included.
ASAP7 has one set of extraction rules, so the SPEF files of the corners are
the same apart from their header.

Each corner has a late and an early Liberty model of the mode ``func``, both
with the cell ``scutum_attn`` and the same pins and arcs. Read the late model
with ``read_liberty -max`` and the early model with ``read_liberty -min``
(with ``-corner`` when you define several corners):

.. code-block:: tcl

   read_liberty -max handoff/scutum_attn_SS_late.lib
   read_liberty -min handoff/scutum_attn_SS_early.lib

OpenSTA then takes the setup values, the latest clock-to-output delays and
the pin loads of the late model for setup, and the hold values, the earliest
clock-to-output delays and the pin loads of the early model for hold. The
two models differ only in those delays, the output transitions and the pin
loads.

.. list-table::
   :header-rows: 1

   * - item
     - late model (``scutum_attn_CORNER_late.lib``)
     - early model (``scutum_attn_CORNER_early.lib``)
   * - library
     - ``scutum_attn_SS_late``, ``scutum_attn_FF_late``
     - ``scutum_attn_SS_early``, ``scutum_attn_FF_early``
   * - setup value of an input
     - flat figure with the block's derate
     - the same as the late model
   * - hold value of an input
     - flat figure with the block's derate
     - the same as the late model
   * - clock-to-output delay
     - latest path, nominal
     - earliest path, nominal
   * - output transition
     - the model writer's, from the driver with its load lumped
     - slew at the port on the earliest path
   * - pin capacitance
     - load of the port's net in max timing
     - load of the port's net in min timing, the smaller of both edges
   * - clock tree arcs
     - the model writer's
     - the same as the late model

The flat figures are those of the extracted block with its 5% OCV. For each
input and edge, the setup value is the data delay from the port with the late
derate plus the register's setup time, less the capture clock arrival with
the early derate, and the hold value is the capture clock arrival with the
late derate plus the register's hold time, less the data delay with the early
derate. Each is the worst over the registers of the port. Neither includes
the clock uncertainty, which you set at the top, and a derate at the top does
not apply to them. The clock-to-output delays count from the block's clock
pin, include the insertion delay and are nominal, so your own 5% derate (0.95
early, 1.05 late) takes them to the block's flat earliest and latest
arrivals. An early table is indexed by the pin's capacitance plus an external
load of 0, 1, 2, 4, 8, 16 and 32 fF, which is the net load that OpenSTA looks
up. Time the top with propagated clocks, since with ideal clocks OpenSTA
subtracts the model's clock tree delay.

Both models are written from a copy of the ``func`` constraints without
``set_driving_cell``, because the model would otherwise count the input
driving cell into every arc, the clock's included, and you would see hold
margins that flat timing does not have. Views before signoff-7 still carried
that driver (35.4 ps on ``core_clk`` at SS). The model writer leaves the
timing derate out and writes the latest clock-to-output path only, so the
setup and hold values are replaced by the flat figures and the early tables
are timed without derate on the earliest paths. The pin loads differ between
the models because the kit's cells give a capacitance range on their pins.

Do not time hold on the late model alone. Release 1.0 had one model for
each corner, equal to the late model, and its latest clock-to-output delay
with the early derate lay up to 31.2 ps (SS) and 15.3 ps (FF) after the
earliest flat arrival at an output, so a hold check on the block's outputs
was optimistic by that much.

``make check-liberty`` times the extracted block flat at SS and FF, one corner
a session, and compares both models of the corner with it: setup and hold
values, clock-to-output delays at 5 fF with the late derate for the late model
and the early derate for the early one, each within 2 ps plus 0.5%, and pin
capacitances within 0.02 fF plus 1%. The setup and hold values and the early
model's tables and pin loads are written from flat timing of the same block,
so for them the check shows that the written files match a second session.
The late clock-to-output delays and pin loads are the model writer's own and
are compared independently. Transitions are not compared. ``make check-lef``
holds the LEF to the pin plan above and to the feed points of section Power
grid and IR drop.

Both models are also written with ``scan_en`` free, so they carry its setup
and hold arcs to ``core_clk`` and ``ring_clk``, which time ``scan_en`` as the
``shift`` constraints do: a setup or hold value does not depend on the
period. In ``func`` hold ``scan_en`` at 0 by case analysis, as the block's
``func`` constraints do. There is no other Liberty model of the mode
``shift``. Time the rest of shift from the netlist, the SPEF and the shift
SDC, which leaves ``scan_en`` free. If your own shift constraints hold
``scan_en`` at 1, note that with the kit's views OpenSTA then passes only the
falling edge through the clock gates. The ``ICGx*`` cells have a fall-only
``CLK`` to ``GCLK`` arc under ``(ENA) + (!ENA * SE)``, and while that
condition is true the default arc, which carries the rising edge, is
disabled. Read the cells without that condition, or every gated register is
left untimed. The ``shift`` timing reports of ``make views`` read the cells
without it, and their session stops if a register clock pin has no clock.

What the top must do
--------------------

* Place the block in R0 with its origin on a 48 nm grid, and route no signal
  over it below M8.
* Connect each port on its own edge at the positions above.
* Balance ``core_clk`` and ``ring_clk`` into the block by the insertion
  delays of section Clocks, at every corner.
* Read each corner's late Liberty model of release 2.1 with
  ``read_liberty -max`` and its early model with ``read_liberty -min``.
* Keep every port within its budget in both modes, counted from the mean
  clock arrival at the block's registers, with at least a
  ``BUFx2_ASAP7_75t_L`` driving each input and at most 5 fF on each output.
* Deliver ``out_ready`` from the writeback unit's register within 590 ps.
* Run both clocks during reset, hold each reset for its minimum length, and
  at power-up apply both resets before ``core_rst_n`` is released.
* Hold ``scan_en`` at 0 in functional mode, and shift at 10 ns on both clocks
  with the chain list of release 2.1 (``build/flow/reports/scan_chains.txt``),
  with ``scan_en`` switching within its 4 ns budget.
* Chain the configuration rings of the engines, ``ring_out`` to ``ring_in``.
* Run M8 straps over the block at the assumed positions, feed every M7
  crossing, and keep the drop in your grid within your share of the chip's
  IR-drop limit.
* Count the block's power from section Power at TT, or from your own
  workload on its netlist and SPEF.
* Treat the SRAM cells of the GDS as abstracts, because the platform has no
  layout for them.

Changes in release 2.1
----------------------

Release 2.1 times ``scan_en`` in the mode ``shift`` (finding R31 of the
SCUTUM-ATTN design review). Release 2.0 timed it in no mode: its ``shift``
constraints held it at 1, the flow repaired hold with a false path from it,
and its Liberty models gave it no arc. The ``shift`` constraints now leave
it free, the flow repairs hold on its paths with the others, and both
Liberty models of each corner carry its setup and hold arcs to ``core_clk``
and ``ring_clk`` (section Port budgets gives its figures). The ``func``
constraints are unchanged.

The RTL, the synthesized netlist, the ports, the pin plan, the outline, the
spare cells and the LEF abstract are those of release 2.0. The flow ran
again from synthesis; its stages up to the clock tree have release 2.0's
inputs, and the hold repair of global routing and the ECO stage differ, so
the netlist, the SPEF, the scan chain list and the Liberty models are new.
The ``func`` figures moved by a few picoseconds:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (signoff-17)
     - release 2.0 (signoff-14)
   * - setup at SS
     - +85.7 ps
     - +91.4 ps
   * - hold at SS, TT and FF, both modes
     - +13.3, +9.0, +2.0 ps
     - +13.6, +9.3, +3.3 ps
   * - ``scan_en`` in ``shift``, setup at SS and hold at FF
     - +3,967.8 ps, +13.4 ps
     - not timed
   * - ``core_clk`` insertion at SS, TT and FF
     - 274.1, 208.4, 171.9 ps
     - 273.9, 208.2, 171.7 ps
   * - ``core_clk`` register skew at SS, TT and FF
     - 57.5, 41.8, 33.7 ps
     - 56.7, 41.1, 33.2 ps
   * - port registers to the mean at SS, TT and FF
     - 20.8, 12.6, 11.1 ps
     - 20.7, 12.4, 10.9 ps
   * - ``HB`` cells
     - 1,471
     - 1,470
   * - power at TT, workload run
     - 48.82 mW, clock network 4.86 mW
     - 48.81 mW, clock network 4.86 mW
   * - static IR drop
     - 1.61% VDD, 1.56% VSS
     - 1.61% VDD, 1.56% VSS
   * - wire, vias
     - 452,797 um, 795,949
     - 452,822 um, 795,942

The three targets missed in release 2.0 stay missed: the ``core_clk``
register skew at SS, 57.5 ps against at most 45 ps, the clock network, 4.86
mW at TT against a target below 4.47 mW, and the total power at TT, 48.82 mW
against at most 48.55 mW. The skew lies inside the block and is already in
its timing; the port registers stay within 20.8 ps of the mean clock
arrival.

Changes in release 2.0
----------------------

Release 2.0 is built by the flow from synthesis, with no ECO. Its RTL holds
the reset order change of release 1.2 (section Changes in release 1.2), so
the resets behave as in release 1.2, and the four-state reset check passes
with either release order on the RTL and on the final netlist (signoff-14).
The boundary is unchanged: the same ports, pin plan, outline and clock pins,
the same SDC, and a LEF abstract that is byte for byte that of release 1.2.
Everything inside was placed and routed again, so the Liberty models, the
netlist, the SPEF and the scan chain list are new.

The block carries 89 clusters of spare cells, placed before global
placement (section Spare cells). They add 205.0 um2 of cells and raise the
utilization of the core, taps included, from 57.38% to 58.10%
(``make cell-report``, signoff-14).

The flow's timing ECO stage, which repairs the routed block before the GDS
is written, now repairs every setup endpoint below +90 ps at SS, where it
used to repair failing endpoints only.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (signoff-14)
     - release 1.2 (signoff-12)
   * - setup at SS
     - +91.4 ps
     - +88.9 ps
   * - hold at SS, TT and FF, both modes
     - +13.6, +9.3, +3.3 ps
     - +6.0, +5.3, +1.15 ps
   * - ``core_clk`` insertion at SS, TT and FF
     - 273.9, 208.2, 171.7 ps
     - 278.6, 213.0, 176.4 ps
   * - ``core_clk`` register skew at SS, TT and FF
     - 56.7, 41.1, 33.2 ps
     - 45.6, 34.1, 28.7 ps
   * - port registers to the mean at SS, TT and FF
     - 20.7, 12.4, 10.9 ps
     - 13.6, 9.5, 11.2 ps
   * - power at TT, workload run
     - 48.81 mW, clock network 4.86 mW
     - 48.66 mW, clock network 4.78 mW
   * - static IR drop
     - 1.61% VDD, 1.56% VSS
     - 1.61% VDD, 1.56% VSS
   * - wire, vias
     - 452,822 um, 795,942
     - 445,866 um, 784,624

The setup figure is that of the sign-off command. The project's own timing
of the same views (``make worst-paths``) reads its worst setup endpoint at
SS as the input ``kv_data[113]`` at +85.6 ps, and the difference was not
traced.

Three targets stay open, as in release 1.2. The ``core_clk`` register skew
at SS is 56.7 ps against at most 45 ps, the clock network draws 4.86 mW at
TT against a target below 4.47 mW, and the total power at TT is 48.81 mW
against at most 48.55 mW. The skew lies inside the block and is already in
its timing. It does not move the port budgets, because the port registers
stay within 20.7 ps of the mean clock arrival.

Changes in release 1.2
----------------------

Release 1.2 was the routed block of release 1.1 with one functional ECO.
The boundary of the block was unchanged: the same ports, pin positions and
LEF abstract (identical to release 1.1's), the same clock pins and the same
SDC. The Liberty models differed from release 1.1's by fractions of a
picosecond (insertion delay at SS 278.6 ps against 278.5 ps), because two
flops joined one clock leaf.

Inside, ``ring_rst_n`` also drives a two-flip-flop synchronizer in the
core (``u_config_ring/u_ring_reset_core_sync``) behind its port buffer, and
while its output is low the core uses the reset value of ``CONTROL`` for
engine enable and status clear (``u_config_ring/u_control_select``). At
power-up you may release the two resets in either order, once both have
been low (section Resets). In release 1.2 the two new flops were on scan
chain 9, which held 876 flops, between ``u_core_reset_sync/stage1`` and
``u_core_reset_sync/q``. Every release 1.1 cell kept its place, and 7 cells
stood on former fill.
