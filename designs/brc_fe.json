{
  "top": "brc_fe",
  "files": [
    "rtl/brc_pkg.sv",
    "rtl/brc_delay_ram.sv",
    "rtl/brc_fe_correct.sv",
    "rtl/brc_fe_delay.sv",
    "rtl/brc_fe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "brc_tb",
    "files": [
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
      "rtl/brc_coef_ram.sv",
      "rtl/brc_multiplier.sv",
      "rtl/brc_slice_fir.sv",
      "rtl/brc_slice.sv",
      "rtl/brc.sv",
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
      "+test=reset_core",
      "+test=reset_ring",
      "+test=run_edges",
      "+test=resync",
      "+test=delays",
      "+test=programming",
      "+test=banks",
      "+test=idle_config",
      "+test=saturation"
    ],
    "instance": "dut.u_fe"
  },
  "spec": "doc/partitions.rst",
  "model": "model/brc_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/brc_fe/config.mk",
    "sdc": [
      "constraints/brc_fe_func.sdc"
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