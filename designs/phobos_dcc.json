{
  "top": "phobos_dcc",
  "files": [
    "rtl/dcc_pkg.sv",
    "rtl/dcc_sram_64x256.sv",
    "rtl/dcc_sram_128x64.sv",
    "rtl/dcc_clock_gate.sv",
    "rtl/dcc_sync.sv",
    "rtl/dcc_ring_node.sv",
    "rtl/dcc_plane_eval.sv",
    "rtl/dcc_merge.sv",
    "rtl/dcc_ingest.sv",
    "rtl/dcc_packer.sv",
    "rtl/dcc_request.sv",
    "rtl/dcc_decoder_lane.sv",
    "rtl/dcc_decoder.sv",
    "rtl/dcc_slice_regs.sv",
    "rtl/dcc_slice.sv",
    "rtl/dcc_sram_256x32.sv",
    "rtl/dcc_sram_64x28.sv",
    "rtl/dcc_reset_sync.sv",
    "rtl/dcc_arbiter.sv",
    "rtl/dcc_top_combine.sv",
    "rtl/dcc_meta_cache.sv",
    "rtl/dcc_clear_table.sv",
    "rtl/dcc_link.sv",
    "rtl/dcc_top_response.sv",
    "rtl/dcc_top_regs.sv",
    "rtl/phobos_dcc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "phobos_dcc_tb",
    "files": [
      "tb/phobos_dcc_tb_pkg.sv",
      "tb/phobos_dcc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=planes",
      "+test=raw",
      "+test=clear",
      "+test=order",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=cases",
      "+test=latency +seed=1",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dcc_model.py",
  "macros": [
    "dcc_slice",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/phobos_dcc/config.mk",
    "sdc": [
      "constraints/phobos_dcc.sdc",
      "constraints/phobos_dcc_scan.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
