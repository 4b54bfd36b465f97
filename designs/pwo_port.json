{
  "top": "pwo_port",
  "files": [
    "rtl/pwo_sync.sv",
    "rtl/pwo_clock_gate.sv",
    "rtl/pwo_ingress.sv",
    "rtl/pwo_async_fifo.sv",
    "rtl/pwo_line_asm.sv",
    "rtl/pwo_commit_tracker.sv",
    "rtl/pwo_write_queue.sv",
    "rtl/pwo_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fclk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "fclk_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "pclk_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "pclk_fifo_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb_honiara_pwo",
    "files": [
      "rtl/pwo_reset_sync.sv",
      "rtl/pwo_clock_mux.sv",
      "rtl/pwo_sram_2p.sv",
      "rtl/pwo_line_write.sv",
      "rtl/pwo_line_mux.sv",
      "rtl/pwo_rfo_arb.sv",
      "rtl/pwo_grant_route.sv",
      "rtl/pwo_release.sv",
      "rtl/pwo_cfg.sv",
      "rtl/pwo_clocks.sv",
      "rtl/honiara_pwo.sv",
      "tb/pwo_ref_pkg.sv",
      "tb/tb_honiara_pwo.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_port0",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pwo_port/config.mk",
    "sdc": [
      "constraints/pwo_port_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
