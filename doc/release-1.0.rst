SCUTUM-ATTN release 1.0
=======================

Release 1.0 is the 8-lane block of commit 9f26775, hardened flat on ASAP7
for 1,176 ps at SS and handed to the chip top as a hard partition.

Runs
----

The release run is signoff-8: ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--release`` in a clean checkout of commit 9f26775 with an empty
build folder. It rebuilt the block from synthesis and gave SIGNOFF PASS
(31 checks passed, the rest not applicable). Every fault and every own check passed, and the record check
found its figures within tolerance of ``runs/signoff.csv``, which signoff-7
had written with the flow of commit 75c6a74 (the stage stamps of both
commits are equal). signoff-9, a second ``make signoff --release`` at
9f26775 on signoff-7's build folder, rebuilt nothing before the sign-off
command and also gave SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - value (signoff-8)
   * - setup at SS
     - +53.1 ps
   * - hold at SS, TT, FF, both modes
     - +9.2, +7.7, +1.4 ps
   * - ``core_clk`` insertion, skew at SS, TT, FF
     - 343.9 and 71.0, 254.5 and 52.6, 204.2 and 46.8 ps
   * - port registers to the mean at SS, TT, FF
     - 42.4, 31.0, 28.6 ps (limit 58.8)
   * - power at TT, workload run
     - 48.55 mW, 31.07 mW of it in the SRAM macros
   * - static IR drop
     - 1.60% VDD, 1.56% VSS
   * - die
     - 208.170 x 138.780 um, 28,889.8 um2
   * - cells
     - 72,786 after synthesis, 81,247 placed
   * - wire
     - 461,553 um on M2 to M7

Views
-----

``make views`` writes every view of the final block into
``build/flow/views``. The SCUTUM-ATTN integration notes, section Hand-off
views, list each file with its corner and mode.

.. list-table::
   :header-rows: 1

   * - view
     - committed
     - check
   * - abstract LEF ``scutum_attn.lef``
     - ``handoff/``
     - ``make check-lef`` passed: pins on their edges and layers, obstructions
       on M1 to M7 only, an M7 strap under each of the 133 feed points of
       each rail; failed on a copy with ``out_valid`` moved
   * - Liberty ``scutum_attn_SS.lib``, ``scutum_attn_FF.lib`` (``func``)
     - ``handoff/``
     - ``make check-liberty`` passed at SS and FF within 2 ps plus 0.5%
       (worst clock-to-output difference -2.7 ps); failed on a copy with one
       setup value moved by 40 ps
   * - GDS, gate netlist, SPEF at SS, TT and FF, SDC of ``func`` and
       ``shift``, timing reports
     - no (rebuilt by ``make views``)
     - sign-off's own checks of the block

Sign-off compares the committed LEF and Liberty views with the rebuilt ones
in every run (``[[rebuilt]]``).

Open items
----------

The README, section Open items, lists what is open at this release: the cell
count above the requirements' figure, the hold delay cells above 2%, the
insertion delay and skew that were not lowered, the 1.4 ps of hold at FF,
the single clock-to-output arc per edge of the Liberty models, the limits of
the ECO stage's stops, DRC on sampled windows, four mutant survivors, the
power-up reset order and the SRAMs' typical-only view.
