{
  "top": "brc",
  "files": [
    "rtl/brc_pkg.sv",
    "rtl/brc_sync.sv",
    "rtl/brc_reset_sync.sv",
    "rtl/brc_clock_gate.sv",
    "rtl/brc_handshake.sv",
    "rtl/brc_run_delay.sv",
    "rtl/brc_sequencer.sv",
    "rtl/brc_lanes.sv",
    "rtl/brc_gating.sv",
    "rtl/brc_ring_node.sv",
    "rtl/brc_config.sv",
    "rtl/brc_delay_ram.sv",
    "rtl/brc_coef_ram.sv",
    "rtl/brc_fe_correct.sv",
    "rtl/brc_fe_delay.sv",
    "rtl/brc_fe.sv",
    "rtl/brc_multiplier.sv",
    "rtl/brc_slice_fir.sv",
    "rtl/brc_slice.sv",
    "rtl/brc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "brc_tb",
    "files": [
      "tb/brc_tb_pkg.sv",
      "tb/brc_tb_ring.sv",
      "tb/brc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=golden",
      "+test=reset_core+reset_crossing",
      "+test=reset_ring",
      "+test=run_edges",
      "+test=resync",
      "+test=delays",
      "+test=programming",
      "+test=banks",
      "+test=idle_config",
      "+test=saturation"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/brc_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "brc_fe",
    "brc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/brc/config.mk",
    "sdc": [
      "constraints/brc_func.sdc"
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