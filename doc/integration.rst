SCUTUM-ATTN integration notes
=============================

SCUTUM-ATTN (``scutum_attn``) is one of the 64 decode attention engines of the
inference die. It is hardened flat on ASAP7 for 1,176 ps (850 MHz) at SS,
0.63 V, 100 C. The block takes compressed key and value blocks on its north
edge and query heads on its west edge, returns BF16 attention outputs on its
east edge, and is configured through a daisy-chained ring on its south edge.
The SCUTUM-ATTN interface document gives what happens at each port, and the
SCUTUM-ATTN specification gives the design.

Outline and pins
----------------

The outline is a 3:2 rectangle sized for a starting utilization of 54%. The
die is 208.170 x 138.780 um (28,889.8 um2) and the core 206.010 x
136.620 um. The outline is fixed with the RTL freeze. Signals route on M1
to M7 inside the block, and M8 and M9 are left to the top.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - clock
   * - north, over the west half
     - ``kv_valid``, ``kv_ready``, ``kv_data[255:0]``
     - 258
     - ``core_clk``
   * - west
     - ``query_valid``, ``query_ready``, ``query_data[31:0]``
     - 34
     - ``core_clk``
   * - east
     - ``out_valid``, ``out_ready``, ``out_data[63:0]``
     - 66
     - ``core_clk``
   * - south
     - ``ring_in_valid``, ``ring_in_data[7:0]``, ``ring_out_valid``,
       ``ring_out_data[7:0]``
     - 18
     - ``ring_clk``
   * - south
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33
     - both, in the mode ``shift``
   * - south
     - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``
     - 4
     -

Port budgets
------------

A port's budget is the part of the cycle that the top uses outside the block,
for inputs and outputs alike. The block gets the rest of the cycle less the
35 ps setup uncertainty. Every budget counts from the mean clock arrival at
the block's registers, not from its clock pin.

.. list-table::
   :header-rows: 1

   * - edge
     - clock period
     - budget outside
     - left inside the block
   * - north
     - 1,176 ps
     - 765 ps (65%)
     - 376 ps
   * - west
     - 1,176 ps
     - 530 ps
     - 611 ps
   * - east
     - 1,176 ps
     - 590 ps
     - 551 ps
   * - south, ring
     - 10 ns
     - 4 ns
     - 5.965 ns
   * - south, scan
     - 10 ns
     - 4 ns (40%)
     - 5.965 ns

In the mode ``shift`` both clocks run at 10 ns, and the budgets of the core
ports are 65% (north), 46% (west) and 51% (east) of the cycle. Chains 0 to 14
then shift on ``core_clk`` and chain 15 on ``ring_clk``. The block is timed with a
``BUFx2_ASAP7_75t_L`` driving every input and 5 fF on every output.

Every data input and output is registered at its edge, and ``kv_ready`` and
``query_ready`` come straight from flip-flops. ``out_ready`` is the
exception. It drives the output register's load enable and the output FIFO's
read within the 551 ps left on the east edge, because a registered ready would
repeat or drop beats. The writeback unit must therefore deliver ``out_ready``
within its 590 ps.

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
     - everything but the ring
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - the ring hop, the ring registers and the ring side of the crossings

The two clocks are asynchronous. Every crossing between them is inside the
block, and no port or scan chain mixes them, so the top needs no timing
between them at the block. The block is timed at SS and FF with 35 ps of
setup and 8 ps of hold uncertainty and a 5% OCV derate.

Because the budgets count from the mean clock arrival at the registers, the
block's insertion delay does not eat into them. You must balance it in the
top, so that the mean arrival at the block's registers lines up with the
clock at the neighbours' registers. The port registers are held close to the
mean. The figures at SS and FF below come from the project's clock tree
report (``make clock-tree-report``) on the routed block with the SPEF of the
hand-off views, one corner at a time, and equal those of the sign-off run
(run signoff-4). The TT figures are the sign-off run's.

.. list-table:: Insertion delay and port-register skew
   :header-rows: 1

   * - clock
     - corner
     - insertion delay (mean arrival)
     - register skew
     - port registers to the mean
   * - ``core_clk``
     - SS
     - 343.0 ps
     - 73.6 ps
     - 44.2 ps
   * - ``core_clk``
     - TT
     - 254.0 ps
     - not measured
     - 33.8 ps
   * - ``core_clk``
     - FF
     - 204.0 ps
     - 45.9 ps
     - 27.0 ps
   * - ``ring_clk``
     - SS
     - 88.0 ps
     - 10.6 ps
     - 5.8 ps
   * - ``ring_clk``
     - TT
     - 65.6 ps
     - not measured
     - 5.7 ps
   * - ``ring_clk``
     - FF
     - 53.6 ps
     - 10.8 ps
     - 5.9 ps

The worst register clock-pin slew is 44.2 ps at TT.

Resets
------

Both resets are active low and asynchronous at the pin. Each passes a
two-flip-flop synchronizer in its own domain and acts as a synchronous reset
inside, so its clock must run while the pin is low.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum low time
     - internal reset after the pin, both edges
   * - ``core_rst_n``
     - ``core_clk``
     - 8 cycles (9.4 ns)
     - 3 cycles
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 cycles (40 ns)
     - 2 cycles

You can reset either domain alone. After a core reset alone, the north, west
and east neighbours must restart at a block or packet boundary, and the
decode sequencer must load the queries again. A ring reset alone returns the
ring registers to their reset values, which enables the engine again. The
SCUTUM-ATTN interface document, section Resets, gives each case.

Configuration ring
------------------

Connect ``ring_out_valid`` and ``ring_out_data`` of one engine to
``ring_in_valid`` and ``ring_in_data`` of the next. Each engine forwards a
byte two ``ring_clk`` cycles after it arrives, and serves a write or read
packet whose hop count is zero. To reach the engine that is n places down the
chain from the sender, send the packet with hop count n (0 for the first
engine). It goes on down the chain as a reply. Packets, registers and their
reset values are in the SCUTUM-ATTN interface document, section Ring.

Power grid
----------

The block's grid has M1 and M2 rails following the cell rows and straps on
M5, M6 and M7, with a macro grid over each SRAM. The M7 straps run vertically
and are the block's power pins. The block assumes that the top's M8 straps
run across them at a pitch of 20 um for each rail (VDD and VSS), and the
static IR drop is analysed with feed points where the two cross. If your M8
grid is sparser over the block, the block's IR-drop figure no longer holds.

The block's limit is a static IR drop of 3% per rail, measured from those
feed points. The drop in the top's own M8 and M9 grid adds to it. The
analysis takes the cells at the activity of the testbench's workload run.
For the macros it adds 3 mW for each of the two 256x128 SRAMs and 1.5 mW for
each of the six other SRAMs (15 mW in all) to the internal power that the
macros' own Liberty views give (31.06 mW in run signoff-4). The macros are
therefore counted at 46.06 mW, about three times the 15 mW of the
requirements, and the drop figure is on the safe side.

Hand-off views
--------------

``make views`` writes every view of the routed block into
``build/flow/views``, and ``make signoff`` builds them too (first built in
run signoff-4). Each corner and mode is written in an OpenROAD session
of its own, so the FF views carry only FF delays.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - GDS
     - ``scutum_attn.gds``
     - layout, with the SRAM macros as empty cells of their LEF names
   * - LEF
     - ``scutum_attn.lef``
     - abstract with signal pins on M5 (north, south) and M4 (west, east),
       supply pins on the M7 straps and blockages on M1 to M7
   * - Liberty
     - ``scutum_attn_SS.lib``, ``scutum_attn_FF.lib``
     - timing model of the mode ``func``
   * - netlist
     - ``scutum_attn.v``
     - final Verilog netlist with scan
   * - SPEF
     - ``scutum_attn_SS.spef``, ``scutum_attn_FF.spef``
     - parasitics extracted from the routed block
   * - SDC
     - ``scutum_attn_func.sdc``, ``scutum_attn_shift.sdc``
     - the block's constraints for both modes
   * - timing reports
     - ``scutum_attn_MODE_setup_CORNER.txt``, ``scutum_attn_MODE_hold_CORNER.txt``
     - setup and hold at SS and FF for each mode

The Liberty model is written with ideal drivers at the inputs, because the
timing model would otherwise count the input driving cell into every arc, the
clock's included, and the top would see hold margins that flat timing does
not have. In the mode ``shift`` OpenSTA passes no clock edge through a clock
gate whose test enable is held at 1, so the shift reports leave the gated
registers out. The sign-off run times them.

Estimates
---------

The SRAM macros of the ASAP7 platform have a typical timing view only. They
carry a 10% derate, and every timing figure that rests on them (paths to and
from the macro pins, the Liberty arcs through them) is an estimate. The SRAM
power figures above are assumed values and not characterized. The outline
rests on cell-count estimates until the first synthesis.
