{
  "top": "dcmp_decoder",
  "files": [
    "rtl/dcmp_pkg.sv",
    "rtl/dcmp_reset_stage.sv",
    "rtl/dcmp_clock_gate.sv",
    "rtl/dcmp_sram_64x256.sv",
    "rtl/dcmp_sram_256x256.sv",
    "rtl/dcmp_crc32c_lane.sv",
    "rtl/dcmp_copy_engine.sv",
    "rtl/dcmp_tag_frontend.sv",
    "rtl/dcmp_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9,
      "target_ns": 0.9
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "defines": {
    "DCMP_NUM_DECODERS": 4
  },
  "bench": {
    "top": "chameleon_dcmp_tb",
    "files": [
      "rtl/dcmp_sync2.sv",
      "rtl/dcmp_sram_256x128.sv",
      "rtl/dcmp_chunk_parser.sv",
      "rtl/dcmp_reorder_buffer.sv",
      "rtl/dcmp_stream_register.sv",
      "rtl/dcmp_fabric_pipe.sv",
      "rtl/chameleon_dcmp.sv",
      "tb/bench_pkg.sv",
      "tb/chameleon_dcmp_tb.sv"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_decoder[0].u_decoder",
    "plusargs": [
      "+test=framing",
      "+test=decode_errors",
      "+test=crc",
      "+test=config",
      "+test=backpressure",
      "+test=contexts",
      "+test=history",
      "+test=burst",
      "+test=reset",
      "+test=workload",
      "+test=random +seed=7",
      "+test=fabric"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/snappy_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dcmp_decoder/config.mk",
    "sdc": [
      "constraints/dcmp_decoder/func.sdc"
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
