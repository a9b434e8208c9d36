Worst paths of the final block
==============================

Excerpts of ``make worst-paths`` (``scripts/worst_paths.tcl``) on the final
database of signoff-10 (release 1.1), each corner timed in a session of its
own from the views' SPEF. The clock gates are read without the fall arc's
condition, so the gated registers are timed in ``shift`` too. The full output
is ``build/flow/reports/worst_paths.txt``.

Setup at SS in ``func``
-----------------------

::

    unit                slack  endpoint                                                             startpoint
    u_output_stage       88.9  u_output_stage/u_divide/g_stage[0].next_remainder[3]$_DFF_P_/D       u_output_stage/u_drain_buffer/read_pointer$_SDFFE_PP0P_/QN
                         91.0  u_output_stage/u_divide/g_stage[0].next_remainder[16]$_DFF_P_/D      u_output_stage/u_drain_buffer/read_pointer$_SDFFE_PP0P_/QN
                         92.5  u_output_stage/u_divide/g_stage[0].next_remainder[12]$_DFF_P_/D      u_output_stage/u_drain_buffer/read_pointer$_SDFFE_PP0P_/QN
                         94.2  u_output_stage/u_divide/g_stage[0].next_remainder[2]$_DFF_P_/D       u_output_stage/u_drain_buffer/read_pointer$_SDFFE_PP0P_/QN
                         97.2  u_output_stage/u_divide/g_stage[0].next_remainder[9]$_DFF_P_/D       u_output_stage/u_drain_buffer/read_pointer$_SDFFE_PP0P_/QN
    u_weighted_sum       93.9  u_weighted_sum/u_accumulate/stage1_small[0]$_DFF_P_/D                u_weighted_sum/rescaled[23]$_DFF_P_/QN
    u_value_unpack       94.4  u_value_unpack/u_core/u_payload/window[78]$_DFF_P_/D                 u_value_unpack/u_core/u_header/header_width[1]$_DFF_P_/QN
                         96.8  u_value_unpack/u_core/u_payload/window[69]$_DFF_P_/D                 u_value_unpack/u_core/u_header/header_width[1]$_DFF_P_/QN
                         97.9  u_value_unpack/u_core/u_payload/window[87]$_DFF_P_/D                 u_value_unpack/u_core/u_header/header_width[1]$_DFF_P_/QN
                         98.7  u_value_unpack/u_core/u_payload/window[76]$_DFF_P_/D                 u_value_unpack/u_core/u_header/header_width[1]$_DFF_P_/QN

The worst endpoints are still the first stage of the output divider,
launched by the drain buffer's read pointer, with 997 ps of logic. The skew
that cost this path 84 ps in release 1.0 is gone: the read pointer is an
ungated register, now behind the register stage ``clkstage_10`` and an
``HB3xp67`` balance cell (292.9 ps, derated), and the remainder register sits
behind the output stage's clock gate (248.8 ps with the early derate). What
limits the path is the divider's first stage, a ripple of about 17 levels. A
carry-lookahead remainder or a second register in that stage is the next
thing to try in the RTL.

Ports at SS
-----------

::

    edge   ports   count  timed    slack  worst port       register or macro pin
    north  inputs    257    257    157.0  kv_valid         u_kv_ingress/input_valid$_SDFF_PP0_/D
    north  outputs     1      1    236.6  kv_ready         u_kv_ingress/kv_ready$_SDFF_PP0_/QN
    west   inputs     33     33    214.4  query_valid      u_query_store/accepted_words[5]$_SDFFE_PP0P_/D
    west   outputs     1      1    455.0  query_ready      u_query_store/query_ready$_SDFF_PP0_/QN
    east   inputs      1      1    139.3  out_ready        u_output_stage/u_fifo/count[3]$_SDFF_PP0_/D
    east   outputs    65     65    389.1  out_data[11]     u_output_stage/u_fifo/out_data[11]$_DFF_P_/QN
    south  inputs     28     27    420.5  scan_in[10]      u_key_unpack/u_core/u_payload/g_entry[1].stored[222]$_DFF_P_/SI
    south  outputs    25     25    426.4  scan_out[4]      u_key_unpack/u_core/u_payload/buffer_read_select[2]$_SDFFE_PP0P_/QN

Hold at FF
----------

The worst hold path is +1.2 ps in both ``func`` and ``shift``, a scan link
from ``u_softmax/prob_sum[12]`` to the ``SI`` pin of
``u_score_array/block_scale[4]``, two registers below different clock gates.
In release 1.0 this report read +11.6 ps in ``shift`` on an SRAM address pin,
because the kit's clock gate views left the gated registers without a clock
there (``cts-7.rst``, section Correction of the shift counts).
