Worst paths of the final block
==============================

Excerpts of ``make worst-paths`` (``scripts/worst_paths.tcl``) on the final
database of signoff-7, each corner timed in a session of its own from the
views' SPEF. The full output is ``build/flow/reports/worst_paths.txt``.

Setup at SS in ``func``
-----------------------

::

    unit                slack  endpoint                                                             startpoint
    u_output_stage       53.1  u_output_stage/u_divide/g_stage[0].next_remainder[16]$_DFF_P_/D      u_output_stage/u_drain_buffer/read_pointer$_SDFFE_PP0P_/QN
                         53.5  u_output_stage/u_divide/g_stage[0].next_remainder[3]$_DFF_P_/D       u_output_stage/u_drain_buffer/read_pointer$_SDFFE_PP0P_/QN
                         56.0  u_output_stage/u_divide/g_stage[0].next_remainder[12]$_DFF_P_/D      u_output_stage/u_drain_buffer/read_pointer$_SDFFE_PP0P_/QN
                         58.9  u_output_stage/u_divide/g_stage[0].next_remainder[2]$_DFF_P_/D       u_output_stage/u_drain_buffer/read_pointer$_SDFFE_PP0P_/QN
                         60.7  u_output_stage/u_divide/g_stage[0].next_remainder[4]$_DFF_P_/D       u_output_stage/u_drain_buffer/read_pointer$_SDFFE_PP0P_/QN
                         60.8  u_output_stage/u_divide/g_stage[0].next_remainder[7]$_DFF_P_/D       u_output_stage/u_drain_buffer/read_pointer$_SDFFE_PP0P_/QN
                         61.9  u_output_stage/u_divide/g_stage[0].next_remainder[9]$_DFF_P_/D       u_output_stage/u_drain_buffer/read_pointer$_SDFFE_PP0P_/QN
                         62.4  u_output_stage/u_divide/g_stage[0].next_remainder[24]$_DFF_P_/D      u_output_stage/u_drain_buffer/read_pointer$_SDFFE_PP0P_/QN
                         65.0  u_output_stage/u_divide/g_stage[0].next_remainder[11]$_DFF_P_/D      u_output_stage/u_drain_buffer/read_pointer$_SDFFE_PP0P_/QN
    u_value_unpack       64.3  u_value_unpack/u_core/u_payload/window[130]$_DFF_P_/D                u_value_unpack/u_core/u_header/header_width[0]$_DFF_P_/QN

The ten worst endpoints are the first stage of the output divider, launched
by the drain buffer's read pointer. The path is 981 ps of logic: the read
pointer's fanout of 22 behind a ``BUFx2``, the FIFO select, then about 17 levels of
the remainder's ripple (``OA211x2``, ``OA22x2``). It also loses 84 ps to
skew, because the read pointer is an ungated register whose clock passes the
tree builder's six delay buffers (393.4 ps) while the remainder register sits
behind the output stage's clock gate (309.2 ps). What limits it is the
divider's first stage. A carry-lookahead remainder or a second register in
that stage is the next thing to try in the RTL, and taking the builder's
delay buffers off the ungated registers (cts-11 in ``cts-7.rst``) on the
tree side.

::

    Startpoint: u_output_stage/u_drain_buffer/read_pointer$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_output_stage/u_divide/g_stage[0].next_remainder[16]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    
    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock core_clk (rise edge)
                            0.0    0.0   clock source latency
         2   11.0   73.7   30.5   30.5 ^ core_clk (in)
         1    3.4   13.1   33.6   64.1 ^ delaybuf_46_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    3.4    9.9   22.0   86.1 ^ delaybuf_47_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    3.3    9.7   21.0  107.2 ^ delaybuf_48_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    3.4    9.8   20.9  128.1 ^ delaybuf_49_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    3.5    9.9   21.0  149.1 ^ delaybuf_50_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    3.5    9.9   21.3  170.3 ^ delaybuf_51_core_clk/Y (BUFx16f_ASAP7_75t_L)
         1    2.4    9.0   20.8  191.1 ^ clkbuf_regs_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
         2   14.7   20.2   23.8  214.9 ^ clkbuf_0_core_clk_regs/Y (BUFx16f_ASAP7_75t_L)
         3   24.4   33.2   31.3  246.1 ^ clkbuf_1_1_0_core_clk_regs/Y (BUFx12f_ASAP7_75t_L)
         3   21.8   29.2   38.1  284.3 ^ clkbuf_2_3_0_core_clk_regs/Y (BUFx12f_ASAP7_75t_L)
         5   21.2   25.0   37.3  321.6 ^ clkbuf_3_7__f_core_clk_regs/Y (BUFx16f_ASAP7_75t_L)
        13   17.1   36.8   68.7  390.3 ^ clkbuf_leaf_46_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
                    37.6    3.1  393.4 ^ u_output_stage/u_drain_buffer/read_pointer$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
         4    3.8   59.6   86.5  479.9 ^ u_output_stage/u_drain_buffer/read_pointer$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
         5    5.1   18.1   30.7  510.6 ^ u_output_stage/u_drain_buffer/rebuffer20591/Y (BUFx6f_ASAP7_75t_L)
        22   19.0  122.5   70.3  580.8 ^ u_output_stage/u_drain_buffer/place19264/Y (BUFx2_ASAP7_75t_L)
         1    0.7   37.0   34.7  615.5 v u_output_stage/u_drain_buffer/_373_/Y (NOR2x1_ASAP7_75t_L)
         1    0.5   13.9   29.2  644.7 v u_output_stage/u_drain_buffer/_374_/Y (AO21x1_ASAP7_75t_L)
         1    0.6   10.1   23.2  667.9 v u_output_stage/_1511_/Y (AND2x2_ASAP7_75t_L)
         1    1.5   21.2   29.8  697.7 v u_output_stage/_1512_/Y (AO21x1_ASAP7_75t_L)
         3   19.8   39.8   27.7  725.4 v u_output_stage/u_divide/place17936/Y (BUFx6f_ASAP7_75t_L)
         6    6.2   34.4   76.4  801.8 v u_output_stage/u_divide/place17935/Y (BUFx2_ASAP7_75t_L)
         2    1.4   35.5   26.2  828.0 ^ u_output_stage/u_divide/_4184_/Y (NAND2x1_ASAP7_75t_L)
         2    2.2   50.1   33.0  861.0 v u_output_stage/u_divide/_4193_/Y (AOI211x1_ASAP7_75t_L)
         2    2.2   24.0   48.6  909.6 v u_output_stage/u_divide/_4198_/Y (OA211x2_ASAP7_75t_L)
         2    1.7   21.9   42.4  952.0 v u_output_stage/u_divide/_4204_/Y (OA211x2_ASAP7_75t_L)
         2    2.1   23.8   43.0  995.0 v u_output_stage/u_divide/_4210_/Y (OA211x2_ASAP7_75t_L)
         2    1.7   21.8   42.3 1037.3 v u_output_stage/u_divide/_4215_/Y (OA211x2_ASAP7_75t_L)
         2    1.2   19.9   40.3 1077.7 v u_output_stage/u_divide/_4223_/Y (OA211x2_ASAP7_75t_L)
         2    1.9   19.7   35.4 1113.1 v u_output_stage/u_divide/_4225_/Y (OA22x2_ASAP7_75t_L)
         2    1.4   13.1   27.6 1140.6 v u_output_stage/u_divide/_4226_/Y (AND2x2_ASAP7_75t_L)
         1    0.8   18.2   37.1 1177.7 v u_output_stage/u_divide/_4232_/Y (OA211x2_ASAP7_75t_L)
         4    3.5   26.3   39.4 1217.2 v u_output_stage/u_divide/_4234_/Y (OA22x2_ASAP7_75t_L)
         3    3.9   34.7   37.1 1254.2 v u_output_stage/u_divide/_4274_/Y (AO21x1_ASAP7_75t_SL)
        13   14.6   30.8   34.5 1288.7 v u_output_stage/u_divide/place17555/Y (BUFx6f_ASAP7_75t_L)
         1    1.3   10.8   28.9 1317.6 v u_output_stage/u_divide/place17554/Y (BUFx3_ASAP7_75t_L)
         1    0.4   16.9    8.1 1325.7 ^ u_output_stage/u_divide/_4395_/Y (OAI21x1_ASAP7_75t_L)
         1    0.7   15.0   30.1 1355.8 ^ u_output_stage/u_divide/_4396_/Y (OA211x2_ASAP7_75t_L)
         1    0.6   14.3   18.6 1374.3 ^ u_output_stage/u_divide/_4397_/Y (AO21x1_ASAP7_75t_L)
                    14.3    0.0 1374.4 ^ u_output_stage/u_divide/g_stage[0].next_remainder[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                1374.4   data arrival time
    
                         1176.0 1176.0   clock core_clk (rise edge)
                            0.0 1176.0   clock source latency
         2    9.8   65.9   29.5 1205.5 ^ core_clk (in)
         2    9.3   17.2   31.6 1237.1 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
         4   18.8   26.8   26.5 1263.6 ^ clkbuf_1_1_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         4   23.1   27.9   29.0 1292.6 ^ delaybuf_21_core_clk/Y (BUFx16f_ASAP7_75t_L)
         2    3.7   15.2   38.3 1331.0 ^ clkbuf_leaf_17_core_clk/Y (BUFx8_ASAP7_75t_L)
         1    0.5   10.9   24.6 1355.6 ^ clkbal_29/Y (BUFx4_ASAP7_75t_L)
         1    1.4   13.3   24.3 1379.9 ^ clkbal_30/Y (BUFx4_ASAP7_75t_L)
         1    1.8   25.4   21.1 1401.0 ^ u_output_stage/u_pipeline_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
         2    6.6   12.8   23.4 1424.4 ^ clkbuf_0_u_output_stage/pipeline_clk/Y (BUFx16f_ASAP7_75t_L)
         8   16.3   21.2   24.3 1448.7 ^ clkbuf_1_0__f_u_output_stage/pipeline_clk/Y (BUFx16f_ASAP7_75t_L)
        20   13.5   29.3   35.0 1483.7 ^ clkbuf_leaf_13_u_output_stage/pipeline_clk/Y (BUFx8_ASAP7_75t_L)
                    29.6    1.5 1485.2 ^ u_output_stage/u_divide/g_stage[0].next_remainder[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                          -35.0 1450.2   clock uncertainty
                            0.0 1450.2   clock reconvergence pessimism
                          -22.7 1427.5   library setup time
                                1427.5   data required time
    -------------------------------------------------------------------------
                                1427.5   data required time
                                -1374.4   data arrival time
    -------------------------------------------------------------------------
                                  53.1   slack (MET)

Hold at FF
----------

In ``func`` the worst hold path ends on a write-data pin of an ingress SRAM,
whose view asks for 50 ps of hold. The SRAM clock arrives 31.9 ps after the
launching input register, since the balancing step puts the SRAM branches on
the mean of the ungated registers. Clocking the SRAMs earlier (cts-10) is
the next thing to try; it would also take most of the SRAM delay cells away.

::

    Startpoint: u_kv_ingress/input_data[61]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_kv_ingress/u_pool/g_slice[0].u_sram/u_macro (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min
    
    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock core_clk (rise edge)
                          191.3  191.3   clock network delay (propagated)
                    15.1    0.0  191.3 ^ u_kv_ingress/input_data[61]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         3   12.1   76.2   53.2  244.6 ^ u_kv_ingress/input_data[61]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         3    8.2   55.3   37.3  281.9 v u_kv_ingress/_409_/Y (INVx1_ASAP7_75t_L)
                    41.5    0.7  282.6 v u_kv_ingress/u_pool/g_slice[0].u_sram/u_macro/wdata_in[61] (fakeregfile_64x64)
                                 282.6   data arrival time
    
                            0.0    0.0   clock core_clk (rise edge)
                          223.2  223.2   clock network delay (propagated)
                            8.0  231.2   clock uncertainty
                            0.0  231.2   clock reconvergence pessimism
                                 231.2 ^ u_kv_ingress/u_pool/g_slice[0].u_sram/u_macro/wclk (fakeregfile_64x64)
                           50.0  281.2   library hold time
                                 281.2   data required time
    -------------------------------------------------------------------------
                                 281.2   data required time
                                -282.6   data arrival time
    -------------------------------------------------------------------------
                                   1.4   slack (MET)

In ``shift`` the worst hold path also ends on an ingress SRAM pin. It is
limited by the same 50 ps hold time.

::

    Startpoint: u_kv_ingress/u_pool/u_free_list/head[2]$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_kv_ingress/u_pool/g_slice[0].u_sram/u_macro (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min
    
    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock core_clk (rise edge)
                          212.4  212.4   clock network delay (propagated)
                    17.8    0.0  212.4 ^ u_kv_ingress/u_pool/u_free_list/head[2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
         3    2.5   20.9   35.3  247.7 ^ u_kv_ingress/u_pool/u_free_list/head[2]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
         6   16.1   42.5   20.3  268.0 v u_kv_ingress/u_pool/u_free_list/_123_/Y (INVx2_ASAP7_75t_L)
                    32.6    3.5  271.5 v u_kv_ingress/u_pool/g_slice[0].u_sram/u_macro/waddr_in[2] (fakeregfile_64x64)
                                 271.5   data arrival time
    
                            0.0    0.0   clock core_clk (rise edge)
                          223.2  223.2   clock network delay (propagated)
                            8.0  231.2   clock uncertainty
                          -21.2  209.9   clock reconvergence pessimism
                                 209.9 ^ u_kv_ingress/u_pool/g_slice[0].u_sram/u_macro/wclk (fakeregfile_64x64)
                           50.0  259.9   library hold time
                                 259.9   data required time
    -------------------------------------------------------------------------
                                 259.9   data required time
                                -271.5   data arrival time
    -------------------------------------------------------------------------
                                  11.6   slack (MET)

Ports at SS
-----------

::

    edge   ports   count  timed    slack  worst port       register or macro pin
    north  inputs    257    257     73.2  kv_data[153]     u_kv_ingress/input_data[153]$_DFF_P_/D
    north  outputs     1      1    172.6  kv_ready         u_kv_ingress/kv_ready$_SDFF_PP0_/QN
    west   inputs     33     33    153.3  query_valid      u_query_store/accepted_words[5]$_SDFFE_PP0P_/D
    west   outputs     1      1    441.9  query_ready      u_query_store/query_ready$_SDFF_PP0_/QN
    east   inputs      1      1    125.5  out_ready        u_output_stage/u_fifo/count[3]$_SDFF_PP0_/D
    east   outputs    65     65    384.0  out_data[59]     u_output_stage/u_fifo/out_data[59]$_DFF_P_/QN
    south  inputs     28     27    354.0  scan_in[14]      u_weighted_sum/u_dot/g_two_steps.second_rows[5]$_DFF_P_/SI
    south  outputs    25     25    451.3  scan_out[2]      u_softmax/held_scores[326]$_DFF_P_/QN

Every edge has at least 73 ps of slack, the north inputs being the
tightest. The port paths are the ports' budgets against the mean clock
arrival (``kv_data`` has 765 ps outside the block), so what limits them is
the port buffer, the hold delay cells in front of the input register and the
register's clock arrival above the mean. On the south edge ``scan_en`` is
held at 0 by the ``func`` constraints and so is not timed. Nothing is tried
next here.
