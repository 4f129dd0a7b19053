{
  "top": "imsic_top",
  "files": [
    "build/moderation/rtl/imsic_pkg.sv",
    "build/moderation/rtl/imsic_clock_gate.sv",
    "build/moderation/rtl/imsic_reset_sync.sv",
    "build/moderation/rtl/imsic_sram_256x128.sv",
    "build/moderation/rtl/imsic_find_first.sv",
    "build/moderation/rtl/imsic_bank.sv",
    "build/moderation/rtl/imsic_file_state.sv",
    "build/moderation/rtl/imsic_sched.sv",
    "build/moderation/rtl/imsic_hart_port.sv",
    "build/moderation/rtl/imsic_cfg_port.sv",
    "build/moderation/rtl/imsic_cluster_ingress.sv",
    "build/moderation/rtl/imsic_moderation.sv",
    "build/moderation/rtl/imsic_cluster.sv",
    "build/moderation/rtl/imsic_sram_2048x39.sv",
    "build/moderation/rtl/imsic_sram_256x32.sv",
    "build/moderation/rtl/imsic_clk_div.sv",
    "build/moderation/rtl/imsic_ingress.sv",
    "build/moderation/rtl/imsic_translate.sv",
    "build/moderation/rtl/imsic_router.sv",
    "build/moderation/rtl/imsic_notice_queue.sv",
    "build/moderation/rtl/imsic_ctl_slave.sv",
    "build/moderation/rtl/imsic_top.sv"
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
      "build/moderation/model/imsic_model.sv",
      "build/moderation/tb/imsic_tb.sv"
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
      "+test=random +seed=1",
      "+test=moderation_holdoff,moderation_edges,moderation_race,moderation_harts",
      "+test=moderation_empty_claim,moderation_count,moderation_release",
      "+test=moderation_reset,moderation_registers",
      "+test=moderation_workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/moderation/model/imsic_model.sv",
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