Synchronizer exceptions matched pipeline registers
==================================================

The first constraints found the synchronizers' first stages by the pattern
``*/stage1*/D``. The early sign-off run passed on the first placement, but it
counted far more excepted endpoints than the design has crossings::

    PASS  exceptions   3 of 3 items passed, 64 s
            note: not proved here, and so in need of the project's proof or
            assertion: ... false paths inside one clock, at constraints/func.sdc:86
    figures: timed_endpoints=33210 exceptions=10 excepted_endpoints=2036

Cause
-----

The pattern matched 486 D pins, not 6. Several units name a pipeline stage
``stage1_*``, so the one-period bound with ``-ignore_clock_latency`` and the
missing hold check reached ordinary core_clk paths. Because the bound equals
the period, those paths lost only the 35 ps of setup uncertainty and their
hold check, and nothing failed at placement.

The hold exception also covered the reset pins, whose zero input delay puts
them on their own clock, and this gave the note about false paths inside one
clock.

Fix
---

The synchronizers are now found as ``*_sync/stage1*/D``, which matches the
two reset synchronizers and the three in ``u_config_ring`` (6 pins). Only the
``u_config_ring`` synchronizers lose their hold check, so the reset pins keep
theirs, as a clocked port must.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - synchronizer D pins matched
     - 486
     - 6
   * - excepted endpoints (func and shift)
     - 2,036
     - 228
   * - endpoints in the path delay group at placement
     - 507
     - 56
   * - notes from the exceptions check
     - 1
     - 0

Open
----

With ideal clocks the reset pin reaches ``u_core_reset_sync`` with 8.7 ps of
hold slack missing, since nothing lies between the pin and the flop. Hold
repair after the clock tree has to buffer it. Hold was not run in this flow.
