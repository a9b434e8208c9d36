SCUTUM-ATTN design review
=========================

The architecture plan of SCUTUM-ATTN was reviewed before design work began.
The review had only the requirements and the plan. It worked concrete cases
through them (area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards), recomputed the budgets and kept only the faults that it could show
with a failing case. Findings R1 to R12 come from that review. R13 to R15 were
found in a second reading of the plan, and R16 and R17 in the first
simulations of the whole block. The plan was fixed for every finding,
and the SCUTUM-ATTN specification carries each fix.

The runs in the last column are runs of the top-level testbench, selected with
``+test=NAME``. The workload run prints ``FIGURE block_cycles_over``, the
largest excess of a measured block over 128 x 16 / ``LANES`` cycles (256 at
the built value of 8 lanes), which must be 0 wherever
the table names it. CI runs the flow through global placement together with
the floorplan check.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - The descriptor gave no block length, so the start of a value block was
       known only after the key unpacker had summed all 128 widths, about 100
       cycles late. A block took about 256 cycles.
     - The descriptor beat carries the payload beat count. The ingress parses
       descriptors on arrival and queues them by kind.
     - ``workload`` (consecutive blocks of different width sums), ``widths``
   * - R2
     - serious
     - A 64-entry buffer freed in arrival order cannot keep key block b while
       value block b, which arrives after it, is being read. Keys at 8 bits
       and values at 6 bits needed 67 to 69 entries at a value lag of 24
       cycles.
     - A pool whose entries are freed when read, with key and value index
       queues. The value unpacker and the weighted sum run half a block
       behind the key unpacker.
     - ``workload`` with keys at 8 bits and values at 6 bits,
       ``block_cycles_over`` 0
   * - R3
     - serious
     - Keys at 8 bits on channels 30 to 93 and values at 8 bits on channels 0
       to 63 need 71 reads in 64 cycles from the one read port, about seven
       bubbles a block.
     - Read-ahead in each unpacker and an arbiter that serves the earliest
       need. R13 sets the depth.
     - ``workload`` with this width pattern, ``block_cycles_over`` 0
   * - R4
     - serious
     - Every query element and key at -128 gives a score of 2^21, which wraps
       in INT22 and gives the best token a probability of 0.
     - INT23 score accumulators in the RTL and the model.
     - ``arith``, expecting a score of 2,097,152 and p = 255
   * - R5
     - serious
     - A read-data register shared by the accumulator's two readers loses the
       weighted sum's word when the stall rises between the weighted-sum read
       and the drain read.
     - Each reader has its own read-data register, loaded in the cycle after
       its read whatever the stall. No read is issued while the stall is
       high. R14 makes it a two-word buffer.
     - ``stall``, with the stall rising at every cycle offset of a drain that
       overlaps an accumulation
   * - R6
     - serious
     - A registered ``out_ready`` shows beats A, A, B, C for ready 1, 1, 0, 1,
       so A is taken twice and B is lost.
     - ``out_ready`` drives the output register's load enable and the FIFO
       read directly, within the 551 ps that the east budget leaves.
     - ``stall`` (ready 1, 1, 0, 1), ``workload`` (random ready, checked
       exactly once and in order)
   * - R7
     - serious
     - A key block with one channel at width 15 and the rest at 8 is 65 beats
       as sent, but a decoder that takes the width as 8 expects 64 and
       misframes every later block. A block whose widths are all zero had no
       defined length.
     - The payload is ceil(16 S(128) / 256) beats with the widths as sent.
       Framing follows the descriptor's count alone. A width of 9 to 15
       advances by its own value and decodes to the base. A mismatch sets a
       sticky bit.
     - ``widths`` (the width-15 block followed by normal blocks), ``zero``
   * - R8
     - moderate
     - A finite scale of -2^110 makes every score -inf and s - m NaN. A scale
       of 2^110 gives two +inf scores that both become NaN.
     - FP32 results saturate at the largest finite value, exp2 gives 0 below
       its range, and an infinite or NaN scale sets a sticky bit and is used
       as zero.
     - ``arith``, with scales of +-2^110, +-inf and NaN at the largest scores
   * - R9
     - serious
     - The accumulator under a value SRAM needs 84 + 33.6 um plus halos,
       more than the 119 um core height.
     - The accumulator stands east of VB, with the FP32 rescale-and-add
       between them. Nothing shares a column with a value SRAM.
     - CI global placement (illegal macro), floorplan check (keep-outs)
   * - R10
     - none
     - The clock insertion delay was counted inside the 376 ps north output
       window, which a clock pin in the middle of the south edge would
       exceed. Port budgets count from the mean clock arrival at the
       registers, so the insertion delay cancels and only the port registers'
       skew to the mean remains.
     - No change. The integration notes give the insertion delay at SS and FF
       for the top to balance, and the north port registers are held near
       the mean.
     - SS timing of ``kv_ready`` and ``kv_data`` after clock tree synthesis
       and after routing, the skew and insertion-delay script
   * - R11
     - serious
     - A 32-word query load written on back-to-back cycles holds the query
       SRAM's only port for 28 cycles beyond what the element stream's
       read-data register covers, so a block takes up to 156 cycles.
     - The element stream has a fixed read slot, one cycle in four at 16
       lanes and one in eight at 8 lanes. The loader writes in the other
       cycles through a one-word holding register.
     - ``query``, with ``query_valid`` held high through a whole load during a
       block and no block over its length (``query_block_cycles_over`` 0)
   * - R12
     - moderate
     - A 10 um channel between the value SRAMs has about 504 um2 of rows, and
       the dot product with its read registers and hold buffers needs about
       510 um2.
     - The channel is at least 18 um wide.
     - CI global placement (density and overflow), floorplan check (channel
       width)
   * - R13
     - serious
     - Two beats of read-ahead cannot hold full rate at a 7-bit average,
       because header reads load the shared read port as well. In the worst
       case of the specification's section Read bandwidth of the ingress
       buffer, both unpackers need 160 payload and 12 header beats in 160
       cycles, so they must enter the stretch with 12 beats read ahead.
     - Eight payload beats and two header beats of read-ahead in each
       unpacker.
     - ``workload`` with that width pattern, ``block_cycles_over`` 0
   * - R14
     - serious
     - With one read-data register per reader, a stall that rises after reads
       in back-to-back cycles leaves the first word untaken while the second
       returns, and a word is lost.
     - Two-word read-data buffers and the read rule of the specification's
       section SRAM reads.
     - ``stall``, sweeping the stall over every cycle offset
   * - R15
     - serious
     - Blocks with few or no payload beats fill the descriptor queues while
       the pool stays nearly empty, and ``kv_ready``, which counted only free
       entries, let the queues overflow.
     - Eight-deep descriptor queues, and ``kv_ready`` requires three free
       places in each of them.
     - ``zero``, zero-width blocks under a long output stall
   * - R16
     - moderate
     - Both resets fall together at power-up and ``core_rst_n`` rises first.
       The engine enable comes from the ring's ``CONTROL`` register, which has
       no known value until the ring reset acts, so ``kv_ready`` and
       ``query_ready`` are unknown for about 12 core cycles.
     - Release 1.1 required ``core_rst_n`` to be released no earlier than
       ``ring_rst_n``. Release 1.2 synchronizes ``ring_rst_n`` into the core
       and uses the reset value of ``CONTROL`` while the pin is low, so
       either reset may be released first (specification, Clocks, resets and
       crossings).
     - the four-state reset check in the core-first order
       (``make check-four-state-eco``), which fails on release 1.1's RTL and
       final netlist; ``reset_order``
   * - R17
     - minor
     - After the north stream has been idle, each value block arrives behind
       its key block, so the value unpacker starts late and the first blocks
       of a restart take two cycles more than 128.
     - None. The input side is the one that stalls here, so the throughput
       requirement does not apply. At 16 lanes the workload run measures a
       restart only once 40 beats of its first head are buffered. At the
       built value of 8 lanes the north port delivers twice what the
       unpackers use, and the first block of every restart is measured and
       takes 256 cycles. Every second restart holds its query back until 40
       beats are in, so the value unpacker's lead falls to its minimum of 62
       cycles and a late block start shows at the east port.
     - ``workload``, four cold restarts after idle stops of 1,400 cycles at
       8 lanes

The review also raised points that it could not show failing: the free
entries that a registered ``kv_ready`` needs for beats in flight, a torn read
of the status snapshot and the priming of the value unpacker. The
specification settles them in the sections Ingress buffer, Status bits and
counters, and Pipeline and timing per block. Two smaller points were folded
into the plan as they stood. The drain captures its head's running sum when
it starts, and after a core reset alone the north, west and east neighbours
restart at a block or packet boundary.

Change to 8 lanes
-----------------

The first synthesis at 16 lanes counted 89,672 cells against the
requirements' figure of about 50,000, so the block was rebuilt at
``LANES = 8`` (section Size of the specification). The changed sections of the
specification (units and pipeline, lanes and steps, read bandwidth, stall and
flow control, unit interfaces, floorplan and outline) were reviewed with the
requirements alone, in the same way as the plan, at 8 lanes. R18 to R24 are
its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - R18
     - serious
     - The changed sections gave no exception for the first block of a head,
       so its rescale would read a stale or random accumulator word. A NaN
       times 0 stays NaN, and a stale -2.0 gives -0 where +0 is expected.
     - None needed in the design. The section Block sequence already makes
       the first block ignore the old accumulator and sum (the operand is
       replaced by -0 and alpha by +0). The finding came from the sections'
       scope.
     - ``arith``, ``heads`` (first blocks after heads whose sums overflow),
       gate-level runs from random memory contents
   * - R19
     - moderate
     - If the key unpacker took the next descriptor only at the end of a
       block, the announcement and the query prefetch would start channel 0
       of the next block three to ten cycles late, in every block.
     - The specification states that the next descriptor is held in its own
       register and announced as soon as that register is free, as the RTL
       does.
     - ``workload``, ``query`` (``block_cycles_over`` 0 at 8 lanes)
   * - R20
     - moderate
     - A ready flop loaded in the cycle in which the reset input rises would
       accept a beat that the reset then clears.
     - None needed in the design. Both ready flops already include the
       incoming reset in their next state, so neither is high in the first
       cycle of its unit's reset.
     - ``reset_core``, ``reset_min`` (beats in the cycles around each reset)
   * - R21
     - minor
     - The read-bandwidth text allowed a payload request to lose three
       arbitrations in a row, but earliest-need arbitration can make it lose
       eight. The conclusion holds.
     - The section Read bandwidth of the ingress buffer gives the bound of
       eight grants and ten cycles against 16 cycles of read-ahead.
     - ``workload`` with the R13 width pattern, ``block_cycles_over`` 0
   * - R22
     - minor
     - The value unpacker's lead over the key unpacker is not held at half a
       block. It settles where the first blocks after a restart put it, 62
       cycles or more, and the pool text assumed the north rate where the
       freeing rate applies.
     - The specification gives the lead as a range and shows that the pool
       holds for leads of 62 to about 195 cycles.
     - ``workload`` (idle stops and restarts), ``block_cycles_over`` 0
   * - R23
     - minor
     - The worst case counted 12 header beats where 160 channels of 12-bit
       headers for two unpackers make 15.
     - Corrected. The port is busy in 175 of 320 cycles at 8 lanes, and the
       16-lane case keeps its eight payload beats of read-ahead.
     - ``workload`` with the R13 width pattern at both LANES values
   * - R24
     - minor
     - The text called ``value_write`` the only combinational interface
       signal, but the tables list several more.
     - The section Unit interfaces lists every combinational signal.
     - none (text)

The review also found sound, with its own figures, the north and read-port
loads at 7-bit and 8-bit averages, the pool and its descriptor queues, the
read-ahead depths, the value SRAM hand-over, the block credits, the
probability double buffer, a stall in every cycle of a block including
between the steps of a channel, the accumulator phases and drain order, the
query store's read slot, a restart after an idle stop and a reset in
mid-block. It could not check the macro row across the north edge, because
the macro sizes were not in the sections it had.

A later change to the architecture is reviewed in the same way, and its
findings are added to a table of its own.

Release 1.2 ECO
---------------

The change for R16 was reviewed before the RTL patch was applied, with only
the requirements, the specification and interface text of the change, the
patch and the physical plan (locked cells, scan link, clock leaf). The review
simulated every release order at the minimum and longer reset lengths, a ring
reset alone during traffic with ``CONTROL`` written 0x00 and 0x03, and 15,000
minimum-length ring reset pulses at random phases with the first stage forced
to resolve either way, and found no fault in the reset logic itself. It
showed four faults in the plan and the patch.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - R18
     - moderate
     - Both pins are high at power-up, ``core_rst_n`` is pulsed, and
       ``ring_rst_n`` falls 20 cycles after ``core_rst_n`` rises:
       ``kv_ready`` and ``query_ready`` are unknown for 19 cycles, because
       ``CONTROL`` has never been reset.
     - The interface requires both pins to be low at power-up before
       ``core_rst_n`` is released. No RTL can know ``CONTROL`` before the
       ring has been reset once.
     - the four-state reset check, whose core-first order applies both
       resets together
   * - R19
     - moderate
     - The scan chain nearest to the new flops can be chain 15, the
       ``ring_clk`` chain. The ring flop to new flop link then misses hold in
       shift by about 100 ps at FF (estimated from the clock latencies).
     - The ECO links the new flops only into a chain of ``core_clk`` flops.
     - the ECO's chain report and ``make check-scan`` on the ECO block; shift
       hold in sign-off
   * - R20
     - moderate
     - The clock leaf nearest to the new flops can be behind a clock gate.
       On the query store's stream clock, which stops during a stall, the
       synchronizer freezes and engine enable ignores a ``CONTROL`` write of
       0x00 for as long as the stall lasts (220 cycles in the run).
     - The ECO hangs the new flops only on leaves ahead of every clock gate.
     - the ECO script's leaf choice, printed in its log
   * - R21
     - minor
     - The first RTL diff named ``rtl/lib/control_select.sv`` in the file list
       but did not contain it, so it did not compile on a copy of the
       released RTL.
     - The RTL patch creates the file.
     - ``make eco-src``, which applies the patches to a copy

Release 2.0 spare cells
-----------------------

The spare cell plan (specification, section Floorplan, Spare cells) was
reviewed before the flow changed, with only the requirements, the plan and
the floorplan database that held the first 88 clusters. The review worked
four metal-only fixes through it on real places of release 1.2's routed
block: a gating term on ``kv_ready`` and ``query_ready``, an inverted status
bit, one more pipeline flip-flop between two ``valid`` stages of the weighted
sum, and a new enable on a clock gate. It found the share (1.88%), the worst
distance, the keep-outs, the tie states, the clock power figure and the
``AO22x1`` multiplexer sound, and showed six faults. The figures of the
failing cases are Liberty and Elmore estimates and timing on release 1.2's
extracted block; no trial ECO was routed.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - R25
     - serious
     - A spare flip-flop put between ``u_weighted_sum`` stages 10 and 11 and
       clocked from the nearest ungated leaf, as the plan said, keeps
       loading while the stage's clock gate is stalled: with items A and B
       and a stall, stage 11 sees B, B, C and A is lost. The global stall
       check traces only clock gate enables and would pass it.
     - A pipeline spare takes its clock from the leaf of the register that
       captures its output; only a register that must run through a stall
       hangs on an ungated leaf.
     - the rule in the specification and the integration notes; no fix has
       been run through a bench
   * - R26
     - moderate
     - With ``SE`` tied high the spare flip-flop loads ``SI`` and ignores
       ``D``. The flow's checks exempted spare flip-flops by name, so a used
       spare whose clock was left tied or floating would pass, and a spare
       linked into a chain would fail the scan shift simulation as "not a
       scan flop".
     - ``SE`` is tied low. The constraint check and the unclocked-register
       check exempt a spare flip-flop only while its clock is on its own
       cluster's tie cell, the scan shift simulation shifts a spare that a
       chain lists, and the stall check exempts a spare clock gate only
       while its enable is tied.
     - ``make check-scripts``, whose copy with a spare flip-flop's clock on a
       floating net must fail the constraint check
   * - R27
     - moderate
     - The distance rule took its drivers from the cluster alone and read
       one timing arc a cell. The first leg is driven by a cell of the
       block: at 24 um an ``AOI221x1`` ends at 105.6 ps of slew and an
       ``HB4xp67`` hold buffer at 106.5 ps, and ``AOI211x1`` lies on the
       worst path.
     - The rule is derived over the 70 logic cell types of the placed
       netlist and the hold buffers, every arc, with the receivers' slew
       penalty, and bounded by 100 ps of end slew: 21 um.
     - the derivation in ``flow/spare_plan.py`` and the distance item of the
       spare check, over every row site
   * - R28
     - moderate
     - The plan claimed that a fix on the worst path keeps positive slack.
       At the legs' end slew an ``AND2x2`` takes 40 ps and an ``AO22x1`` 46
       ps, and with the 5% derate a fix through the worst path misses by 15
       to 21 ps.
     - The specification gives the cost of both legs by length (87.6 ps at
       the full distance) and states that a fix there needs about 135 ps of
       setup slack; tighter paths use a nearer cluster.
     - the table of legs in the specification; not run as a trial ECO
   * - R29
     - moderate
     - A gating term for ``kv_ready`` taken from the synchronized
       ``CONTROL`` bit runs 120 um from an x1 output, 356 ps of slew, which
       the two-leg rule did not bound.
     - Every new leg is bounded by the rule; a signal from farther away is
       carried through the buffers of the clusters on the way.
     - the rule in the specification; not run as a trial ECO
   * - R30
     - moderate
     - A spare clock gate hung on the nearest ungated leaf for the four
       status bits puts them at about 310 ps, 54.5 ps of skew against the
       45 ps target, and with ``SE`` tied its registers stop shifting in
       scan.
     - The gate takes its clock one level above the leaf of its registers,
       its ``SE`` moves to the scan enable net, and it drives at most 24
       registers.
     - the rule in the specification; ``make clock-tree-report`` and the
       scan shift simulation on the database of any such fix

Release 2.1 scan enable timing
------------------------------

Release 2.0's constraints and flow were reviewed against the specification's
limits, which give every scan port a budget of 0 to 40% of the period in both
modes, and against the integration notes (section Port budgets). The review
showed one fault.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - R31
     - serious
     - ``scan_en`` was timed in no mode: the ``func`` constraints hold it at
       0 and the ``shift`` constraints held it at 1, and the global routing
       and ECO stages set a false path from it before hold repair. It drives
       the ``SE`` pin of every scan flip-flop and the test enable of every
       clock gate, and the Liberty models gave it no arc. With both clocks
       at 10 ns and ``scan_en`` falling after the last shift edge with 0 ns
       of minimum delay outside, as the integration notes allow, a flop whose
       ``SE`` sees the fall inside that edge's hold window takes its
       functional input at the last shift, and the pattern fails on every
       engine of the die.
     - The ``shift`` constraints leave ``scan_en`` free, so its paths are
       timed against its budget at setup and hold. The flow repairs hold on
       them with the other paths, and the Liberty models carry its setup and
       hold arcs.
     - sign-off's ``shift`` mode at SS and FF; ``make worst-paths`` (paths
       from ``scan_en`` in ``shift`` at SS and FF); ``make check-liberty``
       (its arcs against flat timing)
