{
  "top": "l1d_partition",
  "files": [
    "rtl/common/l1d_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/partition/l1d_partition.sv"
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
      "rtl/common/sync_2ff.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/sram_64x256.sv",
      "rtl/top/spine_core.sv",
      "rtl/top/lorgues_l1d.sv",
      "tb/lorgues_l1d_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/l1d_reference.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l1d_partition.mk",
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
