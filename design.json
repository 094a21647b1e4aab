{
  "top": "bonny_jta",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/sync_3ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/time_base.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/sram_dp_128x64.sv",
    "rtl/rotator.sv",
    "rtl/cordic_vector.sv",
    "rtl/tone_ingest.sv",
    "rtl/ltf_buffer.sv",
    "rtl/estimator_lane.sv",
    "rtl/estimator.sv",
    "rtl/mac32.sv",
    "rtl/reciprocal.sv",
    "rtl/peer_tracker.sv",
    "rtl/nco.sv",
    "rtl/delay_line.sv",
    "rtl/precomp.sv",
    "rtl/apb_regs.sv",
    "rtl/bonny_jta.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_tx",
      "period_ns": 3.125,
      "target_ns": 3.125
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bonny_jta_tb",
    "files": [
      "tb/bonny_jta_tb_pkg.sv",
      "tb/bonny_jta_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=paths",
      "+test=delays",
      "+test=starts",
      "+test=registers",
      "+test=apb_reset",
      "+test=resets +seed=1",
      "+test=reset_sweep",
      "+test=backpressure +seed=1",
      "+test=frame_phase",
      "+test=reset_start",
      "+test=late_start"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bonny_jta_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bonny_jta.flow.sdc"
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
