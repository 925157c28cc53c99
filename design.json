{
  "top": "arq_top",
  "files": [
    "rtl/arq_ack_builder.v",
    "rtl/arq_clock_gate.v",
    "rtl/arq_crc32.v",
    "rtl/arq_first_hole.v",
    "rtl/arq_merger.v",
    "rtl/arq_parser.v",
    "rtl/arq_pointer_sram.v",
    "rtl/arq_reassembler.v",
    "rtl/arq_reassembler_align.v",
    "rtl/arq_reset_sync.v",
    "rtl/arq_restart.v",
    "rtl/arq_ring_node.v",
    "rtl/arq_slice.v",
    "rtl/arq_slice_receive.v",
    "rtl/arq_slice_registers.v",
    "rtl/arq_slice_slots.v",
    "rtl/arq_slot_sram.v",
    "rtl/arq_sync.v",
    "rtl/arq_top.v",
    "rtl/arq_top_frame_buffer.v",
    "rtl/arq_top_registers.v",
    "rtl/arq_window.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "arq_tb",
    "files": [
      "tb/arq_stimulus.sv",
      "tb/arq_model.sv",
      "tb/arq_tb_if.sv",
      "tb/arq_bench.sv",
      "tb/arq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=loss +seed=1",
      "+test=window +seed=1",
      "+test=errors +seed=1",
      "+test=slots +seed=1",
      "+test=backpressure +seed=1",
      "+test=restart +seed=1",
      "+test=ring +seed=1",
      "+test=ring_reset +seed=1",
      "+test=core_reset +seed=1",
      "+test=mix +seed=1",
      "+test=saturation +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/arq_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "arq_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/arq_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ack_latency_cycles",
    "claimed": 9
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}