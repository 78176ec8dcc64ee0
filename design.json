{
  "top": "rgf_top",
  "files": [
    "rtl/rgf_sync.sv",
    "rtl/rgf_reset_sync.sv",
    "rtl/rgf_clock_gate.sv",
    "rtl/rgf_sram.sv",
    "rtl/rgf_tile_compressor.sv",
    "rtl/rgf_tile_tap.sv",
    "rtl/rgf_tile_table.sv",
    "rtl/rgf_tile_divider.sv",
    "rtl/rgf_tile.sv",
    "rtl/rgf_apb_bridge.sv",
    "rtl/rgf_regs.sv",
    "rtl/rgf_in_packer.sv",
    "rtl/rgf_out_packer.sv",
    "rtl/rgf_sequencer.sv",
    "rtl/rgf_buffers.sv",
    "rtl/rgf_align.sv",
    "rtl/rgf_net_slice.sv",
    "rtl/rgf_writer.sv",
    "rtl/rgf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rgf_top_tb",
    "files": [
      "tb/rgf_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=cases",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=tlast",
      "+test=registers",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_start",
      "+test=reset_random +seed=1",
      "+test=reset_random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rgf_model.py",
  "macros": [
    "fakeram_256x128",
    "rgf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rgf_top/config.mk",
    "sdc": [
      "flow/rgf_top/rgf_top.sdc"
    ]
  },
  "goal": {
    "figure": "tile_cycles_at_16",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
