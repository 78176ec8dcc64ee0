{
  "top": "rgf_tile",
  "files": [
    "rtl/rgf_clock_gate.sv",
    "rtl/rgf_tile_compressor.sv",
    "rtl/rgf_tile_tap.sv",
    "rtl/rgf_tile_table.sv",
    "rtl/rgf_tile_divider.sv",
    "rtl/rgf_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": null,
  "bench": {
    "top": "rgf_top_tb",
    "files": [
      "rtl/rgf_sync.sv",
      "rtl/rgf_reset_sync.sv",
      "rtl/rgf_sram.sv",
      "rtl/rgf_apb_bridge.sv",
      "rtl/rgf_regs.sv",
      "rtl/rgf_in_packer.sv",
      "rtl/rgf_out_packer.sv",
      "rtl/rgf_sequencer.sv",
      "rtl/rgf_buffers.sv",
      "rtl/rgf_align.sv",
      "rtl/rgf_net_slice.sv",
      "rtl/rgf_writer.sv",
      "rtl/rgf_top.sv",
      "tb/rgf_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "instance": "dut.g_tile[0].u_tile",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rgf_tile/config.mk",
    "sdc": [
      "flow/rgf_tile/rgf_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
