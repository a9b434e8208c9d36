synth-2: trial synthesis at 8 and 16 lanes
==========================================

Both values of ``LANES`` were synthesized with the same script and settings
(``flow/synth.tcl``, ABC at 900 ps against the SS libraries, LVT, RVT and
SLVT allowed) from the same RTL, with ``make SYNTH_LANES=16`` into its own
folder and the RTL default of 8 into ``build/flow3``. The counts are the
cells of ``1_synth.v`` by top-level unit, from ``reports/synth_units.txt``.
Area is the cell area before the scan flops are swapped in.

.. list-table::
   :header-rows: 1

   * - unit
     - cells, 16 lanes
     - cells, 8 lanes
     - area (um2), 16 lanes
     - area (um2), 8 lanes
     - flops, 16 lanes
     - flops, 8 lanes
   * - ``kv_ingress``
     - 8,506
     - 8,565
     - 1,087.9
     - 1,093.2
     - 1,480
     - 1,480
   * - ``key_unpack``
     - 11,633
     - 9,214
     - 1,927.1
     - 1,440.1
     - 3,891
     - 2,754
   * - ``value_unpack``
     - 11,762
     - 9,455
     - 1,912.0
     - 1,446.1
     - 3,840
     - 2,767
   * - ``query_store``
     - 1,471
     - 1,469
     - 189.2
     - 189.3
     - 286
     - 287
   * - ``score_array``
     - 8,976
     - 6,237
     - 1,224.1
     - 818.3
     - 1,224
     - 1,034
   * - ``softmax``
     - 11,952
     - 11,952
     - 1,499.7
     - 1,499.7
     - 1,532
     - 1,532
   * - ``weighted_sum``
     - 27,555
     - 18,243
     - 3,462.2
     - 2,335.0
     - 2,078
     - 1,886
   * - ``output_stage``
     - 7,307
     - 7,307
     - 946.1
     - 946.1
     - 1,250
     - 1,250
   * - ``engine_control``
     - 288
     - 288
     - 36.2
     - 36.2
     - 60
     - 60
   * - ``config_ring``
     - 510
     - 510
     - 81.2
     - 81.2
     - 166
     - 166
   * - synchronizers and top
     - 29
     - 29
     - 2.7
     - 2.7
     - 4
     - 4
   * - total
     - 89,989
     - 73,269
     - 12,368.4
     - 9,888.0
     - 15,811
     - 13,220

The 8-lane count is nearer the requirements' figure of about 50,000 cells,
so ``LANES`` is set to 8. It is still 47% above that figure. The units that
do not scale with the lanes (ingress, softmax, output stage) hold 27,824
cells at both values, against the plan's estimate of 14,500 for them.

The unpackers lose a third of their flops because each holds four payload
beats of read-ahead instead of eight (section Read bandwidth of the ingress
buffer). The weighted sum loses a third of its cells, from the 8-term dot
product and the single FP32 multiplier.

The synthesis of each value took about a minute on four threads.
