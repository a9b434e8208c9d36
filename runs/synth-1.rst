First synthesis at 16 lanes
===========================

The whole RTL was synthesized at 16 lanes for 1,176 ps with LVT first and
SLVT allowed (``make synth``, run place-4 of the table). Cells by unit, from
``build/flow/reports/synth_units.txt``:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - flip-flops
     - clock gates
     - SLVT cells
     - plan's estimate
   * - ``kv_ingress``
     - 8,539
     - 1,090.6
     - 1,480
     - 17
     - 1,023
     - 3,500
   * - ``key_unpack``
     - 11,691
     - 1,916.2
     - 3,891
     - 20
     - 853
     - 8,000
   * - ``value_unpack``
     - 11,343
     - 1,897.4
     - 3,840
     - 20
     - 1,082
     - 8,000
   * - ``query_store``
     - 1,450
     - 187.9
     - 286
     - 2
     - 127
     - 1,200
   * - ``score_array``
     - 8,975
     - 1,224.1
     - 1,224
     - 5
     - 411
     - 8,500
   * - ``softmax``
     - 11,952
     - 1,499.7
     - 1,532
     - 11
     - 1,107
     - 7,000
   * - ``weighted_sum``
     - 27,588
     - 3,468.7
     - 2,078
     - 11
     - 1,653
     - 12,000
   * - ``output_stage``
     - 7,307
     - 946.1
     - 1,250
     - 12
     - 535
     - 4,000
   * - ``engine_control``
     - 288
     - 36.2
     - 60
     - 1
     - 38
     - 1,500
   * - ``config_ring``
     - 510
     - 81.2
     - 166
     - 1
     - 52
     - 1,000
   * - top and synchronizers
     - 29
     - 2.7
     - 4
     - 0
     - 0
     -
   * - total
     - 89,672
     - 12,350.8
     - 15,811
     - 100
     - 6,881
     - 55,000

LANES is set to 16. Only 16 lanes are built, so no count at 8 lanes exists.
At 16 lanes the block is 1.8 times the requirement's 50,000 cells, and every
unit but the control units is over the plan's estimate. The largest
differences are the weighted sum, whose three FP32 units (two multipliers of
about 4,400 cells and one adder of about 2,100) and 16-term dot product were
estimated at 12,000 in all, and the read-ahead of the unpackers, where eight
payload beats, two header beats and the two-beat window take about 3,900
flip-flops in each. The read-ahead depth is the one that the worst case of the
specification's Read bandwidth section needs, so it was not cut.

The SLVT share is 7.7% of cells after synthesis and 3.7% after placement,
against the limit of 32%.
