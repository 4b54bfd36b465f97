{
  "top": "honiara_pwo",
  "files": [
    "rtl/pwo_sync.sv",
    "rtl/pwo_clock_gate.sv",
    "rtl/pwo_reset_sync.sv",
    "rtl/pwo_clock_mux.sv",
    "rtl/pwo_sram_2p.sv",
    "rtl/pwo_ingress.sv",
    "rtl/pwo_async_fifo.sv",
    "rtl/pwo_line_asm.sv",
    "rtl/pwo_commit_tracker.sv",
    "rtl/pwo_write_queue.sv",
    "rtl/pwo_port.sv",
    "rtl/pwo_line_write.sv",
    "rtl/pwo_line_mux.sv",
    "rtl/pwo_rfo_arb.sv",
    "rtl/pwo_grant_route.sv",
    "rtl/pwo_release.sv",
    "rtl/pwo_cfg.sv",
    "rtl/pwo_reset_stage.sv",
    "rtl/pwo_clocks.sv",
    "rtl/honiara_pwo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fclk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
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
      "port": "pclk0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pclk1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pclk2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pclk3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_honiara_pwo",
    "files": [
      "tb/pwo_ref_pkg.sv",
      "tb/tb_honiara_pwo.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=mixed +seed=2",
      "+test=mixed +seed=13",
      "+test=backpressure +seed=3",
      "+test=grants +seed=4",
      "+test=settings +seed=5",
      "+test=resets_port +seed=6",
      "+test=resets_port +seed=11",
      "+test=resets_fclk +seed=7",
      "+test=resets_cfg +seed=8",
      "+test=resets_together +seed=9",
      "+test=latency +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pwo_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "pwo_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/honiara_pwo/config.mk",
    "sdc": [
      "constraints/honiara_pwo_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pclk_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
