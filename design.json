{
  "top": "harbinger_enc",
  "files": [
    "rtl/binarizer_unary.v",
    "rtl/binarizer.v",
    "rtl/clock_gate.v",
    "rtl/coder_bits.v",
    "rtl/coder_table.v",
    "rtl/coder_lane.v",
    "rtl/sram_256x128.v",
    "rtl/lift_l1.v",
    "rtl/lift_l25_queue.v",
    "rtl/lift_l25_state.v",
    "rtl/lift_l25.v",
    "rtl/packer.v",
    "rtl/pix_if.v",
    "rtl/rct.v",
    "rtl/regs.v",
    "rtl/reset_sync.v",
    "rtl/sram_256x64.v",
    "rtl/rev_buffer.v",
    "rtl/ring_node.v",
    "rtl/sync_bit.v",
    "rtl/sync_bit_clear.v",
    "rtl/sram_256x32.v",
    "rtl/tree_map_component.v",
    "rtl/tree_map.v",
    "rtl/tree_walk.v",
    "rtl/tree_coder.v",
    "rtl/harbinger_enc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "harbinger_enc_tb",
    "files": [
      "tb/harbinger_enc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=textured",
      "+test=extremes",
      "+test=histories",
      "+test=frames2",
      "+test=backpressure",
      "+test=framing",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=tready_reset",
      "+test=registers",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/encoder.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
