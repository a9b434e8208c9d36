Recording run: signoff-7
========================

signoff-7 is ``make signoff BUILD_DIR=build/r0 NUM_CORES=8
SIGNOFF_FLAGS=--record`` from an empty build folder, with the flow, checks
and sign-off configuration of commit 75c6a74. No folder was copied. The
stage stamps (checksums of every stage's inputs)
are the same at the release commit, so its stages are named here once:
place-7, cts-12, route-11 (global routing), route-12 (detailed routing) and
eco-10. The run first stopped at the floorplan, which wrote end caps and taps
with open supply pins::

    Error: floorplan.tcl, 214 8984 supply pins not on VDD or VSS

The floorplan stage now joins them before it writes its database. That
stage was then run by its own make target, and ``make signoff`` was started
again in the same folder and went on from the power grid, so every database
of the run comes from the same scripts, but the run was not one unbroken
``make signoff``. The release run signoff-8 is.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - worst setup at SS (ps)
     - hold
     - other figures
     - time
   * - place-7
     - detailed placement
     - +74.6
     - not timed
     - 72,786 cells after synthesis
     - not timed, the run waited at the floorplan
   * - cts-12
     - clock tree, chains by leaf, repair
     - +12.0
     - 2,181 misses at FF before repair, 26 after (estimate)
     - 2,958 hold endpoints, 3,107 delay cells
     - 5 min
   * - route-11
     - global routing with repair
     - +6.2
     - +14.6 ps, SS and FF (estimate)
     - 0 overflow, 1,645 hold and 70 slew buffers
     - 11 min
   * - route-12
     - detailed routing
     - not timed
     - not timed
     - 0 markers after the router's passes
     - 34 min
   * - eco-10
     - ECO stage on the extracted routes
     - +53.1
     - +1.4 ps
     - 9 slew and capacitance pins repaired by one buffer, 0 markers
     - 20 min

The sign-off command gave SIGNOFF FAIL with 29 checks passed and one
failed, ``rebuilt``: the views in ``handoff/`` were still those of the earlier
build, since the committed views can only come from a run like this one. The
LEF equalled the rebuilt one, and both Liberty models differed. ``make
handoff`` then copied this run's views into ``handoff/``. ``--record`` wrote
its 21 figures to ``runs/signoff.csv``. Every own check passed: outline,
SLVT share, floorplan, scan shift of all 16 chains, four-state reset, global
stall, clock tree report, Liberty model, LEF, worst paths and pictures. Each
also failed on its bad input, and the nine ``[[fault]]`` entries of the
sign-off configuration passed.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-6
     - signoff-7
   * - setup at SS
     - +51.3 ps
     - +53.1 ps
   * - hold at SS, TT, FF
     - +8.5, +7.8, +2.0 ps
     - +9.2, +7.7, +1.4 ps
   * - placed cells
     - 87,921
     - 81,247
   * - ``HB`` delay cells in the final block
     - 11,479
     - 4,751
   * - utilization after routing
     - 60.9%
     - 58.5%
   * - wire
     - 431,504 um
     - 461,553 um
   * - power at TT
     - 63.59 mW (15 mW of it added to the macros by the limits then)
     - 48.55 mW, 31.07 mW of it in the macros
   * - IR drop VDD, VSS
     - 2.10%, 2.04%
     - 1.60%, 1.56%
   * - ``core_clk`` insertion and skew at SS
     - 343.0, 73.6 ps
     - 343.9, 71.0 ps
   * - port registers to the mean at SS, TT, FF
     - 44.2, 33.8, 27.0 ps
     - 42.4, 31.0, 28.6 ps
   * - equivalence
     - 92 of 40,841 points on random cycles
     - every register, output and macro input proved, ``scan_en`` at 0

The wire grew by 30,049 um, most of it in the scan links between flops of
one leaf net, which are longer than links by location. DRC ran on the 59 of
294 windows that the command sampled, as in signoff-6.

signoff-9: the same build kept
------------------------------

signoff-9 is ``make signoff BUILD_DIR=build/r0 NUM_CORES=6
SIGNOFF_FLAGS=--release`` in a fresh checkout of the release commit 9f26775,
on the build folder of signoff-7. The checkout dates every file anew, and
make rebuilt nothing before the sign-off command: its log goes from the
views target straight to ``signoff run``::

    make views
    make[1]: Entering directory '...'
    make[1]: Leaving directory '...'
    ...
    signoff 1.6d: scutum_attn (block, asap7); logs in .../build/signoff/scutum_attn
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    ...
    PASS  faults       9 of 9 items passed, 291 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS scutum_attn: 31 passed; not applicable: frozen, antenna, levels

Every own check passed again, and the pictures it wrote equal the committed
ones.

signoff-8: the release run
--------------------------

signoff-8 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` in a clean
checkout of commit 9f26775 with an empty build folder, run once from
synthesis to the own checks. Its stages repeated signoff-7's exactly (2,958
hold endpoints and 3,107 delay cells at the clock tree step, the same slack
before and after the ECO stage), its LEF and Liberty views are byte for byte
the committed ones, and of its 112 figures only the RTL simulation's run
time differs from signoff-7's::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 286 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS scutum_attn: 31 passed; not applicable: frozen, antenna, levels

It took 2 hours 5 minutes to the sign-off verdict on 8 threads, with
other runs sharing the machine for about its first 85 minutes.

A second ``make signoff SIGNOFF_FLAGS=--release`` in the same checkout, on
signoff-8's own build folder, also went straight from the views target to
the sign-off command (``rebuilt`` passing first) and was stopped there::

    make views
    make[1]: Entering directory '...'
    make[1]: Leaving directory '...'
    ...
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
