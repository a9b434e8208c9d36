synth-2: trial synthesis at 8 and 16 lanes
==========================================

Both values of ``LANES`` were synthesized with the same script and settings
(``flow/synth.tcl`` as of commit a218c6f, ABC at 900 ps against the SS
libraries) from the RTL of commit c777642, with ``make SYNTH_LANES=16`` into
a folder of its own and the RTL default of 8 as the first stage of the
build that sign-off judged (signoff-4). The counts are the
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
     - 11,707
     - 9,074
     - 1,917.8
     - 1,430.7
     - 3,891
     - 2,754
   * - ``value_unpack``
     - 11,598
     - 9,344
     - 1,899.8
     - 1,438.9
     - 3,840
     - 2,767
   * - ``query_store``
     - 1,464
     - 1,461
     - 189.5
     - 188.8
     - 286
     - 287
   * - ``score_array``
     - 8,976
     - 6,053
     - 1,224.1
     - 804.9
     - 1,224
     - 1,034
   * - ``softmax``
     - 11,932
     - 11,932
     - 1,496.2
     - 1,496.2
     - 1,532
     - 1,532
   * - ``weighted_sum``
     - 27,515
     - 18,223
     - 3,455.2
     - 2,331.6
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
     - 89,832
     - 72,786
     - 12,336.9
     - 9,850.6
     - 15,811
     - 13,220

The 8-lane count is nearer the requirements' figure of about 50,000 cells,
so ``LANES`` is set to 8. It is still 46% above that figure. The units that
do not scale with the lanes (ingress, softmax, output stage) hold about
27,800 cells at both values, against the plan's estimate of 14,500 for them.

The unpackers lose a third of their flops because each holds four payload
beats of read-ahead instead of eight (section Read bandwidth of the ingress
buffer). The weighted sum loses a third of its cells, from the 8-term dot
product and the single FP32 multiplier.

The synthesis of each value took about a minute on four threads.

A first synthesis of the 8-lane RTL gave 73,269 cells, with 1,979 flops
named after the bus through which the stall-hold assertions read the stage
registers (``held[...]``). Dropping the wires that only the assertions read
(``opt_clean -purge`` after ``proc``) gave the flops their register names
back, and the count above. The database built from that first netlist
(placement +98.0 ps, clock tree +16.1 ps at SS) was abandoned.
