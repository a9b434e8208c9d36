Scan chain stitching
====================

This run stitched the placed block (``6_place.odb``) into sixteen chains with
``make stitch`` and wrote ``7_stitch.odb``. It took 43 s.

The flops are sorted by clock with the timer, so the chains follow the clock
tree and not the instance names. The 15,702 ``core_clk`` flops are cut into
fifteen strips of equal count from west to east, and the 109 ``ring_clk``
flops form chain 15. Each chain runs up the west half of its strip and down
the east half, row by row, so both ends lie near the south edge where the scan
pins are::

    Scan flops: 15702 on core_clk, 109 on ring_clk
    chain  0: 1046 flops,   2264 um between flops, scan_out not inverted
    chain 12: 1047 flops,   3270 um between flops, scan_out inverted
    chain 13: 1047 flops,   3886 um between flops, scan_out inverted
    chain 15:  109 flops,    335 um between flops, scan_out inverted
    Removed 15827 tie cells

The links average about 2 um. Chains 12 and 13 are longer because their
strips pass the value SRAMs and the dot-product channel, where the flops lie
on both sides of a macro.

SDFH has only an inverted output, so each link inverts. The chain list in
``reports/scan_chains.txt`` gives every flop's position and whether it holds
the scan input inverted (odd positions). Chains 0, 5 and 10 have an even
length, so their scan output is not inverted, and the others are.

No chain ends on a synchronizer's first stage. Chain 7 ends on
``u_core_reset_sync`` second stage, which is allowed.

Stitching removed the 15,811 tie cells on the scan inputs and the 16 behind
the ``scan_out`` port buffers. ``scan_en`` drove 15,911 pins from the port
with no buffer, since case analysis holds it in the functional constraints,
so the stage releases the case analysis and lets ``repair_design`` buffer it::

    [INFO RSZ-0038] Inserted 1075 buffers in 2 nets.

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - stitched
   * - tie cells
     - 21,189
     - 5,362
   * - scan inputs on a tie cell
     - 15,811
     - 0
   * - ``scan_en`` loads on the port net
     - 15,911
     - buffered (1,075 buffers)
   * - chain lengths (core, ring)
     - not stitched
     - 1,046 to 1,047, 109

Not checked here: the chains were not shifted in simulation. The flush test
of every chain is still to be written.
