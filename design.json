{
  "top": "scutum_attn",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/control_select.sv",
    "rtl/lib/fp32_add.sv",
    "rtl/lib/fp32_mul.sv",
    "rtl/lib/sram_accumulator.sv",
    "rtl/lib/sram_ingress.sv",
    "rtl/lib/sram_query.sv",
    "rtl/lib/sram_value.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/bf16_divide.sv",
    "rtl/config_ring.sv",
    "rtl/engine_control.sv",
    "rtl/exp2_table.sv",
    "rtl/exp2_unit.sv",
    "rtl/ingress_arbiter.sv",
    "rtl/ingress_descriptor_queue.sv",
    "rtl/ingress_list.sv",
    "rtl/ingress_pool.sv",
    "rtl/key_unpack.sv",
    "rtl/kv_ingress.sv",
    "rtl/output_fifo.sv",
    "rtl/output_stage.sv",
    "rtl/query_store.sv",
    "rtl/score_array.sv",
    "rtl/score_lane.sv",
    "rtl/softmax.sv",
    "rtl/softmax_greater.sv",
    "rtl/softmax_int_to_float.sv",
    "rtl/unpack_core.sv",
    "rtl/unpack_field.sv",
    "rtl/unpack_header.sv",
    "rtl/unpack_payload.sv",
    "rtl/value_unpack.sv",
    "rtl/weighted_sum.sv",
    "rtl/ws_carry_save.sv",
    "rtl/ws_dot_product.sv",
    "rtl/ws_read_buffer.sv",
    "rtl/scutum_attn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scutum_attn_tb",
    "files": [
      "tb/tb_north_driver.sv",
      "tb/tb_west_driver.sv",
      "tb/tb_east_monitor.sv",
      "tb/tb_ring_port.sv",
      "tb/scutum_attn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=heads +seed=2",
      "+test=widths +seed=3",
      "+test=arith +seed=4",
      "+test=stall +seed=5",
      "+test=zero +seed=6",
      "+test=query +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_ring +seed=9",
      "+test=reset_min +seed=10",
      "+test=reset_order +seed=12",
      "+test=ring +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/scutum_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}