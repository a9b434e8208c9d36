Clock tree balanced by measurement
==================================

The tree of cts-2 had the gated branches' registers between 298 and 427 ps
at SS, the port registers 66.8 ps from the mean and the SRAM clock pins
90 ps late. Timing the built tree per clock gate showed the cause. The
builder had put its delay buffers in front of the gates by its own estimate
of each gated subtree, and that estimate was wrong by up to 70 ps either way.
The three smallest gates (``u_softmax`` max and adder, ``u_engine_control``
counter, 116 registers) sat behind three delay buffers and were the latest,
while ``u_kv_ingress/u_input_gate``, which clocks the north input registers,
was the earliest::

    u_kv_ingress/u_input_gate/u_icg      clk= 188.9 gclk= 218.4   (registers 321.5 to 328.9)
    u_engine_control/u_counter_gate/u_icg clk= 372.3 gclk= 400.4  (registers 457.9 to 459.9)

cts-3 (``make cts`` at commit 485b78f) keeps the builder's tree and then
works on it in ``flow/clock_balance.tcl``:

1. Every clock net whose register pins see more than 50 ps of slew at SS is
   split in two halves by location, each with a BUFx8 at its centre. Thirteen
   nets were split, among them the two ``info_clock`` nets of
   ``u_key_unpack``, whose registers lay 60 um from their buffer.
2. Every clock-gate branch and every SRAM buffer is timed against the mean of
   the ungated registers (424 ps late arrival at SS). An early branch gets
   BUFx4 buffers in front of its gate, one for each 20 ps. A late branch is
   hung one level higher, past the buffer that drives it, and a buffer left
   without a load is removed. Eight passes inserted 214 buffers and moved 92
   branches, and left every branch within 16.2 ps of the mean.
3. The SRAMs' own clock buffers are BUFx12f instead of BUFx4.

Hold repair then needed far fewer buffers. It stopped on the SE pins, whose
``scan_en`` paths are constant in both sign-off modes, and on the north input
registers::

    [INFO RSZ-0046] Found 10225 endpoints with hold violations.
        0 | ... | -93.518 | -86582.344 | u_kv_ingress/beat_slot[0]$_DFF_P_/D
    final | ... | -49.323 |  -4034.943 | u_softmax/u_adder/result[12]$_SDFF_PP0_/SE
    [INFO RSZ-0032] Inserted 88 hold buffers.

Setup after the tree was -40.6 ps at two clock-gate enables, one of them
behind a hold buffer on a flop output that feeds both a scan link and the
enable logic. Global routing (route-3) repaired both.

The tree measured by ``scripts/clock_tree_report.tcl`` on ``8_cts.odb``, one
corner loaded at a time, with placement-estimated wires (latencies in ps):

.. list-table::
   :header-rows: 1

   * - figure
     - cts-2 SS
     - cts-3 SS
     - cts-3 TT
     - cts-3 FF
   * - core_clk insertion (mean)
     - 364.5
     - 398.2
     - 293.0
     - 233.6
   * - register skew
     - 129.7
     - 99.9
     - 81.9
     - 71.0
   * - port registers to the mean (401 registers)
     - 66.8
     - 18.5
     - 14.1
     - 14.4
   * - SRAM pins (mean)
     - 457.2
     - 400.9
     - 299.6
     - 242.6
   * - worst register clock-pin slew
     - 92.2
     - 49.0
     - 45.5
     - 45.0
   * - worst SRAM clock-pin slew
     - 124.2
     - 49.8
     - 35.9
     - 28.8
   * - hold buffers inserted
     - about 9,800
     - 88
     -
     -

Open
----

The register skew is still 99.9 ps at SS. Balancing works on the mean of
each branch, and the split nets put one more stage in front of part of a
branch. Insertion rose by 34 ps, which the port budgets do not see because
they count from the mean arrival.
