{
  "top": "lorgues_l1d",
  "files": [
    "rtl/common/l1d_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/partition/bank.sv",
    "rtl/partition/bank_arbiter.sv",
    "rtl/partition/command_fifo.sv",
    "rtl/partition/command_pipe.sv",
    "rtl/partition/command_queue.sv",
    "rtl/partition/fill_stage.sv",
    "rtl/partition/l1d_partition.sv",
    "rtl/partition/remote_out.sv",
    "rtl/partition/remote_queue.sv",
    "rtl/partition/req_stage.sv",
    "rtl/partition/return_mux.sv",
    "rtl/partition/store_buffer.sv",
    "rtl/top/ahb_cfg.sv",
    "rtl/top/dispatch.sv",
    "rtl/top/fill_ctrl.sv",
    "rtl/top/l2_link.sv",
    "rtl/top/line_valid.sv",
    "rtl/top/lorgues_l1d.sv",
    "rtl/top/miss_queue.sv",
    "rtl/top/spine_core.sv",
    "rtl/top/store_data.sv",
    "rtl/top/tag_replica.sv",
    "rtl/top/tag_update.sv",
    "rtl/top/xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lorgues_l1d_tb",
    "files": [
      "tb/l1d_reference.sv",
      "tb/l2_model.sv",
      "tb/ahb_master.sv",
      "tb/lorgues_l1d_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=remote",
      "+test=miss",
      "+test=store",
      "+test=mixed",
      "+test=sector",
      "+test=config",
      "+test=reset",
      "+test=races",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/l1d_reference.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "l1d_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lorgues_l1d.mk",
    "sdc": [
      "constraints/lorgues_l1d.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_loads_per_core_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
