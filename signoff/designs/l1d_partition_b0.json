{
  "top": "l1d_partition",
  "files": [
    "build/b0/src/rtl/common/l1d_pkg.sv",
    "build/b0/src/rtl/common/clock_gate.sv",
    "build/b0/src/rtl/common/sram_256x128.sv",
    "build/b0/src/rtl/partition/bank.sv",
    "build/b0/src/rtl/partition/bank_arbiter.sv",
    "build/b0/src/rtl/partition/command_fifo.sv",
    "build/b0/src/rtl/partition/command_pipe.sv",
    "build/b0/src/rtl/partition/command_queue.sv",
    "build/b0/src/rtl/partition/fill_stage.sv",
    "build/b0/src/rtl/partition/l1d_partition.sv",
    "build/b0/src/rtl/partition/remote_out.sv",
    "build/b0/src/rtl/partition/remote_queue.sv",
    "build/b0/src/rtl/partition/req_stage.sv",
    "build/b0/src/rtl/partition/return_mux.sv",
    "build/b0/src/rtl/partition/store_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lorgues_l1d_tb",
    "files": [
      "build/b0/src/rtl/common/sync_2ff.sv",
      "build/b0/src/rtl/common/reset_sync.sv",
      "build/b0/src/rtl/common/sram_64x256.sv",
      "build/b0/src/rtl/top/ahb_cfg.sv",
      "build/b0/src/rtl/top/dispatch.sv",
      "build/b0/src/rtl/top/fill_ctrl.sv",
      "build/b0/src/rtl/top/l2_link.sv",
      "build/b0/src/rtl/top/line_valid.sv",
      "build/b0/src/rtl/top/lorgues_l1d.sv",
      "build/b0/src/rtl/top/miss_queue.sv",
      "build/b0/src/rtl/top/spine_core.sv",
      "build/b0/src/rtl/top/store_data.sv",
      "build/b0/src/rtl/top/tag_replica.sv",
      "build/b0/src/rtl/top/tag_update.sv",
      "build/b0/src/rtl/top/xbar.sv",
      "build/b0/src/tb/l1d_reference.sv",
      "build/b0/src/tb/l2_model.sv",
      "build/b0/src/tb/ahb_master.sv",
      "build/b0/src/tb/lorgues_l1d_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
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
  "model": "build/b0/src/tb/l1d_reference.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eco.mk",
    "sdc": [
      "constraints/l1d_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "utilisation_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
