{
  "top": "teslin_xbar",
  "files": [
    "rtl/top/xbar_top_pkg.sv",
    "rtl/top/xbar_ecc_pkg.sv",
    "rtl/core/xbar_arbiter.sv",
    "rtl/core/xbar_config_regs.sv",
    "rtl/core/xbar_core.sv",
    "rtl/core/xbar_firewall.sv",
    "rtl/core/xbar_read_tracker.sv",
    "rtl/core/xbar_regulator.sv",
    "rtl/core/xbar_rob_writer.sv",
    "rtl/core/xbar_skid_buffer.sv",
    "rtl/core/xbar_target_reads.sv",
    "rtl/core/xbar_target_watchdog.sv",
    "rtl/core/xbar_target_writes.sv",
    "rtl/core/xbar_write_path.sv",
    "rtl/core/xbar_write_tracker.sv",
    "rtl/top/teslin_xbar.sv",
    "rtl/top/xbar_bit_sync.sv",
    "rtl/top/xbar_cfg_request_sync.sv",
    "rtl/top/xbar_cfg_response_sync.sv",
    "rtl/top/xbar_checker.sv",
    "rtl/top/xbar_clock_gate.sv",
    "rtl/top/xbar_clock_mux.sv",
    "rtl/top/xbar_ecc_flip.sv",
    "rtl/top/xbar_reorder_buffer.sv",
    "rtl/top/xbar_replay_buffer.sv",
    "rtl/top/xbar_reset_sync.sv",
    "rtl/top/xbar_ring_node.sv",
    "rtl/top/xbar_secded_decoder.sv",
    "rtl/top/xbar_secded_encoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "sclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "fclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "teslin_xbar_tb",
    "files": [
      "tb/xbar_ref_model.sv",
      "tb/xbar_agents.sv",
      "tb/teslin_xbar_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=firewall",
      "+test=ordering",
      "+test=wstall",
      "+test=timeout",
      "+test=ecc",
      "+test=lockstep",
      "+test=reset_fclk",
      "+test=reset_rclk",
      "+test=test_mode",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/xbar_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/scripts/settings.tcl",
    "sdc": [
      "flow/sdc/teslin_xbar_func.sdc"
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
