// ============================================================================
// sim.f : sources of the top-level testbench
// ============================================================================
rtl/common/l1d_pkg.sv
rtl/common/clock_gate.sv
rtl/common/sync_2ff.sv
rtl/common/reset_sync.sv
rtl/common/sram_256x128.sv
rtl/common/sram_64x256.sv
rtl/partition/bank.sv
rtl/partition/bank_arbiter.sv
rtl/partition/command_fifo.sv
rtl/partition/command_pipe.sv
rtl/partition/command_queue.sv
rtl/partition/fill_stage.sv
rtl/partition/l1d_partition.sv
rtl/partition/remote_out.sv
rtl/partition/remote_queue.sv
rtl/partition/req_stage.sv
rtl/partition/return_mux.sv
rtl/partition/store_buffer.sv
rtl/top/ahb_cfg.sv
rtl/top/dispatch.sv
rtl/top/fill_ctrl.sv
rtl/top/l2_link.sv
rtl/top/line_valid.sv
rtl/top/lorgues_l1d.sv
rtl/top/miss_queue.sv
rtl/top/spine_core.sv
rtl/top/store_data.sv
rtl/top/tag_replica.sv
rtl/top/tag_update.sv
rtl/top/xbar.sv
tb/models/ICGx1_ASAP7_75t_R.v
tb/models/fakeram7_64x256.v
tb/models/fakeram_256x128.v
tb/l1d_reference.sv
tb/l2_model.sv
tb/ahb_master.sv
tb/lorgues_l1d_tb.sv
