{
  "top": "imsic_top",
  "files": [
    "rtl/imsic_pkg.sv",
    "rtl/imsic_clock_gate.sv",
    "rtl/imsic_reset_sync.sv",
    "rtl/imsic_sram_256x128.sv",
    "rtl/imsic_find_first.sv",
    "rtl/imsic_bank.sv",
    "rtl/imsic_file_state.sv",
    "rtl/imsic_sched.sv",
    "rtl/imsic_hart_port.sv",
    "rtl/imsic_cfg_port.sv",
    "rtl/imsic_cluster_ingress.sv",
    "rtl/imsic_cluster.sv",
    "rtl/imsic_sram_2048x39.sv",
    "rtl/imsic_sram_256x32.sv",
    "rtl/imsic_clk_div.sv",
    "rtl/imsic_ingress.sv",
    "rtl/imsic_translate.sv",
    "rtl/imsic_router.sv",
    "rtl/imsic_notice_queue.sv",
    "rtl/imsic_ctl_slave.sv",
    "rtl/imsic_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "imsic_tb",
    "files": [
      "model/imsic_model.sv",
      "tb/imsic_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=translate",
      "+test=notice,tables",
      "+test=files",
      "+test=race",
      "+test=ctl_reset,core_reset",
      "+test=latency",
      "+test=workload",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/imsic_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_2048x39",
    "fakeram_256x128",
    "imsic_cluster"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/imsic_top/config.mk",
    "sdc": [
      "constraints/imsic_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}