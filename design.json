{
  "top": "scu",
  "files": [
    "rtl/scu_pkg.sv",
    "rtl/scu_slice_pkg.sv",
    "rtl/scu_clock_gate.sv",
    "rtl/scu_sram_256x32.sv",
    "rtl/scu_sram_256x64.sv",
    "rtl/scu_slice_register.sv",
    "rtl/scu_slice_input.sv",
    "rtl/scu_slice_capture.sv",
    "rtl/scu_slice_count.sv",
    "rtl/scu_slice_select.sv",
    "rtl/scu_slice_gather.sv",
    "rtl/scu_slice_output.sv",
    "rtl/scu_slice_latency_check.sv",
    "rtl/scu_slice.sv",
    "rtl/scu_sync.sv",
    "rtl/scu_reset_sync.sv",
    "rtl/scu_fill.sv",
    "rtl/scu_desc_queue.sv",
    "rtl/scu_dispatch_select.sv",
    "rtl/scu_dispatch_complete.sv",
    "rtl/scu_dispatch.sv",
    "rtl/scu_regs_port.sv",
    "rtl/scu_regs_core.sv",
    "rtl/scu_regs.sv",
    "rtl/scu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scu_tb",
    "files": [
      "sim/fakeram_256x64.v",
      "sim/fakeram7_256x32.v",
      "tb/scu_tb_if.sv",
      "tb/scu_tb_pkg.sv",
      "tb/scu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=rotate,backtoback,random_rate +seed=2",
      "+test=mapburst +seed=3",
      "+test=lanes +seed=4",
      "+test=reuse +seed=5",
      "+test=core_reset +seed=6",
      "+test=reg_reset +seed=7",
      "+test=min_reset,reg_abort +seed=8",
      "+test=illegal +seed=9",
      "+test=registers +seed=10",
      "+test=edges +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/scu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "scu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/scu/config.mk",
    "sdc": [
      "constraints/scu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chunk_pairs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
