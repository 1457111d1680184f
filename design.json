{
  "top": "bsr",
  "files": [
    "rtl/bsr_pkg.sv",
    "rtl/bsr_sync.sv",
    "rtl/bsr_rst_sync.sv",
    "rtl/bsr_icg.sv",
    "rtl/bsr_clk_or3.sv",
    "rtl/bsr_clk_mux2.sv",
    "rtl/bsr_clk_buf.sv",
    "rtl/bsr_mem_fifo.sv",
    "rtl/bsr_mem_ctx.sv",
    "rtl/bsr_mem_prof.sv",
    "rtl/bsr_mem_sp64.sv",
    "rtl/bsr_clk.sv",
    "rtl/bsr_ingress.sv",
    "rtl/bsr_issue.sv",
    "rtl/bsr_sine_rom.sv",
    "rtl/bsr_rotator.sv",
    "rtl/bsr_interp_coef.sv",
    "rtl/bsr_interp.sv",
    "rtl/bsr_out.sv",
    "rtl/bsr_est.sv",
    "rtl/bsr_cordic.sv",
    "rtl/bsr_loop.sv",
    "rtl/bsr_ctx_engine.sv",
    "rtl/bsr_ctx_ports.sv",
    "rtl/bsr_ctx_win.sv",
    "rtl/bsr_ctx.sv",
    "rtl/bsr_cfg.sv",
    "rtl/bsr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "clk_b",
      "period_ns": 2.0346,
      "target_ns": 2.0346
    },
    {
      "port": "clk_fe",
      "period_ns": 8.1381,
      "target_ns": 8.1381
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_core_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bsr_tb",
    "files": [
      "tb/bsr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=funcb",
      "+test=clkswitch +seed=3",
      "+test=resets",
      "+test=strobes",
      "+test=axi_collide",
      "+test=ce_backpressure",
      "+test=phase",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=counter_clear",
      "+test=status_dropped"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bsr_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func_a.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
