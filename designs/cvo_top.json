{
  "top": "cvo_top",
  "files": [
    "rtl/cvo_pkg.sv",
    "rtl/cvo_clock_gate.sv",
    "rtl/cvo_sync.sv",
    "rtl/cvo_reset_sync.sv",
    "rtl/cvo_sram_64x256.sv",
    "rtl/cvo_dot_array.sv",
    "rtl/cvo_tracker.sv",
    "rtl/cvo_second_best.sv",
    "rtl/cvo_ingress.sv",
    "rtl/cvo_line_buffer.sv",
    "rtl/cvo_window_seq.sv",
    "rtl/cvo_slice.sv",
    "rtl/cvo_input_buffer.sv",
    "rtl/cvo_distributor.sv",
    "rtl/cvo_frame_tracker.sv",
    "rtl/cvo_slice_channel.sv",
    "rtl/cvo_result_merge.sv",
    "rtl/cvo_decision.sv",
    "rtl/cvo_output_queue.sv",
    "rtl/cvo_config_core.sv",
    "rtl/cvo_fabric_handshake.sv",
    "rtl/cvo_ahb_regs.sv",
    "rtl/cvo_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cvo_tb",
    "files": [
      "tb/cvo_tb_pkg.sv",
      "tb/cvo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=edges",
      "+test=feeder",
      "+test=arith",
      "+test=config",
      "+test=ahb",
      "+test=resets",
      "+test=boundary",
      "+test=errors",
      "+test=latency"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cvo_model.py",
  "macros": [
    "fakeram7_64x256",
    "cvo_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/cvo_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpixel_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
