{
  "top": "lorgues_l1d",
  "files": [
    "rtl/common/l1d_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/partition/l1d_partition.sv",
    "rtl/top/spine_core.sv",
    "rtl/top/lorgues_l1d.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.7407, "target_ns": 0.7407},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "lorgues_l1d_tb",
    "files": ["tb/lorgues_l1d_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/l1d_reference.sv",
  "macros": ["fakeram7_64x256", "fakeram_256x128", "l1d_partition"],
  "platform": "asap7",
  "flow": {"config": "flow/lorgues_l1d.mk", "sdc": ["constraints/lorgues_l1d.func.sdc"]},
  "goal": {"figure": "bench_hit_loads_per_core_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
