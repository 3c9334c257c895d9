// ============================================================================
// lorgues_l1d.sv : cluster L1 data cache top, spine and four partitions
// ============================================================================

module lorgues_l1d #(
  // Sector banks of each partition, 4 or 2, as the partitions were built:
  // they are hardened blocks, whose netlist takes no parameter, so this
  // value is not passed to them and must equal their own BANKS. The spine's
  // RSLOT delay line follows it.
  parameter int BANKS = 4
) (
  // Core 0 request
  input  logic          c0_req_valid,
  output logic          c0_req_ready,
  input  logic          c0_req_write,
  input  logic [39:0]   c0_req_addr,
  input  logic [3:0]    c0_req_sectors,
  input  logic [5:0]    c0_req_id,
  input  logic [255:0]  c0_req_wdata,
  input  logic [31:0]   c0_req_wstrb,

  // Core 0 return
  output logic          c0_rsp_valid,
  output logic          c0_rsp_write,
  output logic [5:0]    c0_rsp_id,
  output logic [3:0]    c0_rsp_sectors,
  output logic [1023:0] c0_rsp_data,

  // Core 1 request
  input  logic          c1_req_valid,
  output logic          c1_req_ready,
  input  logic          c1_req_write,
  input  logic [39:0]   c1_req_addr,
  input  logic [3:0]    c1_req_sectors,
  input  logic [5:0]    c1_req_id,
  input  logic [255:0]  c1_req_wdata,
  input  logic [31:0]   c1_req_wstrb,

  // Core 1 return
  output logic          c1_rsp_valid,
  output logic          c1_rsp_write,
  output logic [5:0]    c1_rsp_id,
  output logic [3:0]    c1_rsp_sectors,
  output logic [1023:0] c1_rsp_data,

  // Core 2 request
  input  logic          c2_req_valid,
  output logic          c2_req_ready,
  input  logic          c2_req_write,
  input  logic [39:0]   c2_req_addr,
  input  logic [3:0]    c2_req_sectors,
  input  logic [5:0]    c2_req_id,
  input  logic [255:0]  c2_req_wdata,
  input  logic [31:0]   c2_req_wstrb,

  // Core 2 return
  output logic          c2_rsp_valid,
  output logic          c2_rsp_write,
  output logic [5:0]    c2_rsp_id,
  output logic [3:0]    c2_rsp_sectors,
  output logic [1023:0] c2_rsp_data,

  // Core 3 request
  input  logic          c3_req_valid,
  output logic          c3_req_ready,
  input  logic          c3_req_write,
  input  logic [39:0]   c3_req_addr,
  input  logic [3:0]    c3_req_sectors,
  input  logic [5:0]    c3_req_id,
  input  logic [255:0]  c3_req_wdata,
  input  logic [31:0]   c3_req_wstrb,

  // Core 3 return
  output logic          c3_rsp_valid,
  output logic          c3_rsp_write,
  output logic [5:0]    c3_rsp_id,
  output logic [3:0]    c3_rsp_sectors,
  output logic [1023:0] c3_rsp_data,

  // L2 request
  output logic          l2_req_valid,
  output logic          l2_req_write,
  output logic [34:0]   l2_req_addr,
  output logic [3:0]    l2_req_sectors,
  output logic [4:0]    l2_req_tag,
  output logic [255:0]  l2_req_wdata,
  output logic [31:0]   l2_req_wstrb,
  input  logic          l2_req_credit,

  // L2 response
  input  logic          l2_rsp_valid,
  input  logic [4:0]    l2_rsp_tag,
  input  logic [1:0]    l2_rsp_sector,
  input  logic [255:0]  l2_rsp_data,
  output logic          l2_rsp_credit,
  output logic          l2_link_reset,

  // AHB-Lite
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [2:0]    ahb_hburst,
  input  logic [3:0]    ahb_hprot,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  // Clocks, resets and test
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          scan_en,
  input  logic          test_mode,
  // Chains 16 to 19 are connected only once the top is stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]   scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic rst_sync_n;
  logic hrst_sync_n;

  reset_sync u_clk_reset_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_in_n  (rst_n),
    .rst_out_n (rst_sync_n)
  );

  reset_sync u_hclk_reset_sync (
    .clk       (hclk),
    .test_mode (test_mode),
    .rst_in_n  (hresetn),
    .rst_out_n (hrst_sync_n)
  );

  // Core ports
  // The partitions' ready is registered and falls one edge after the reset,
  // so each ready gate takes a reset of its own that asserts at once, from a
  // synchronizer in the edge strip, clear of the spine's reset tree. Its
  // release may differ by a cycle from the spine's, since the partition's
  // ready stays low until the partition has left reset.
  logic [3:0] part_req_ready;
  logic [3:0] ready_rst_n;

  reset_sync u_core0_reset_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_in_n  (rst_n),
    .rst_out_n (ready_rst_n[0])
  );

  reset_sync u_core1_reset_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_in_n  (rst_n),
    .rst_out_n (ready_rst_n[1])
  );

  reset_sync u_core2_reset_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_in_n  (rst_n),
    .rst_out_n (ready_rst_n[2])
  );

  reset_sync u_core3_reset_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_in_n  (rst_n),
    .rst_out_n (ready_rst_n[3])
  );

  assign c0_req_ready = part_req_ready[0] && ready_rst_n[0];
  assign c1_req_ready = part_req_ready[1] && ready_rst_n[1];
  assign c2_req_ready = part_req_ready[2] && ready_rst_n[2];
  assign c3_req_ready = part_req_ready[3] && ready_rst_n[3];

  // L2 link
  // The link reset, the request valid and the response credit leave from
  // registers that take the reset one edge late, so l2_link gates them with
  // a reset of its own that asserts at once, from a synchronizer beside the
  // link's ports, clear of the spine's reset tree.
  logic link_rst_n;

  reset_sync u_link_reset_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_in_n  (rst_n),
    .rst_out_n (link_rst_n)
  );

  // ==========================================================================
  // Spine nets, core K in bits [K*W +: W]
  // ==========================================================================

  // Clock gates pass the clock in scan shift and in test
  logic          test_enable;

  assign test_enable = scan_en | test_mode;

  // Request pass-through
  logic [3:0]    p_sp_req_valid;
  logic [3:0]    p_sp_req_write;
  logic [159:0]  p_sp_req_addr;
  logic [15:0]   p_sp_req_sectors;
  logic [23:0]   p_sp_req_id;
  logic [1023:0] p_sp_req_wdata;
  logic [127:0]  p_sp_req_wstrb;
  logic [3:0]    p_sp_req_credit;

  // Local command streams
  logic [3:0]    p_lc_valid;
  logic [11:0]   p_lc_op;
  logic [23:0]   p_lc_set;
  logic [7:0]    p_lc_way;
  logic [15:0]   p_lc_sectors;
  logic [23:0]   p_lc_id;
  logic [7:0]    p_lc_slot;
  logic [3:0]    p_lc_credit;

  // Remote commands, three groups per owner
  logic [11:0]   p_rc_valid;
  logic [71:0]   p_rc_set;
  logic [23:0]   p_rc_way;
  logic [47:0]   p_rc_sectors;
  logic [23:0]   p_rc_dest;
  logic [23:0]   p_rc_slot;
  logic [11:0]   p_rc_credit;

  // Remote-out lanes
  logic [3:0]    p_ro_valid;
  logic [7:0]    p_ro_dest;
  logic [7:0]    p_ro_slot;
  logic [15:0]   p_ro_sectors;
  logic [4095:0] p_ro_data;
  logic [3:0]    p_ro_taken;

  // Lanes into the fill stages
  logic [15:0]   p_ri_valid;
  logic [7:0]    p_ri_slot;
  logic [4095:0] p_ri_data;

  // Fill slot releases
  logic [3:0]    p_fc_release;
  logic [7:0]    p_fc_slot;
  logic [3:0]    p_fc_returned;

  // Miss queue heads
  logic [3:0]    mq_valid;
  logic [3:0]    mq_write;
  logic [139:0]  mq_addr;
  logic [15:0]   mq_sectors;
  logic [19:0]   mq_tag;
  logic [1023:0] mq_wdata;
  logic [127:0]  mq_wstrb;
  logic [23:0]   mq_id;
  logic [31:0]   mq_seq;
  logic [3:0]    mq_pop;

  // Store acknowledgements
  logic [3:0]    stack_valid;
  logic [23:0]   stack_id;
  logic [15:0]   stack_sectors;

  // Fill arrivals
  logic [3:0]    arrive_valid;
  logic [7:0]    arrive_slot;
  logic [15:0]   arrive_sectors;

  // Configuration
  logic          cfg_update;
  logic [15:0]   cfg_way_disable;
  logic          cfg_sharing;
  logic          cfg_applied;

  // L2 response head
  logic          l2b_valid;
  logic [1:0]    l2b_core;
  logic [1:0]    l2b_slot;
  logic [1:0]    l2b_sector;
  logic [255:0]  l2b_data;
  logic          l2b_taken;
  logic          link_ready;

  // ==========================================================================
  // Configuration port
  // ==========================================================================
  ahb_cfg u_ahb_cfg (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .cfg_update      (cfg_update),
    .cfg_way_disable (cfg_way_disable),
    .cfg_sharing     (cfg_sharing),
    .cfg_applied     (cfg_applied),
    .hclk            (hclk),
    .hrst_n          (hrst_sync_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata)
  );

  // ==========================================================================
  // Spine
  // ==========================================================================
  spine_core #(
    .BANKS (BANKS)
  ) u_spine (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .test_enable      (test_enable),
    .p_sp_req_valid   (p_sp_req_valid),
    .p_sp_req_write   (p_sp_req_write),
    .p_sp_req_addr    (p_sp_req_addr),
    .p_sp_req_sectors (p_sp_req_sectors),
    .p_sp_req_id      (p_sp_req_id),
    .p_sp_req_wdata   (p_sp_req_wdata),
    .p_sp_req_wstrb   (p_sp_req_wstrb),
    .p_sp_req_credit  (p_sp_req_credit),
    .p_lc_valid       (p_lc_valid),
    .p_lc_op          (p_lc_op),
    .p_lc_set         (p_lc_set),
    .p_lc_way         (p_lc_way),
    .p_lc_sectors     (p_lc_sectors),
    .p_lc_id          (p_lc_id),
    .p_lc_slot        (p_lc_slot),
    .p_lc_credit      (p_lc_credit),
    .p_rc_valid       (p_rc_valid),
    .p_rc_set         (p_rc_set),
    .p_rc_way         (p_rc_way),
    .p_rc_sectors     (p_rc_sectors),
    .p_rc_dest        (p_rc_dest),
    .p_rc_slot        (p_rc_slot),
    .p_rc_credit      (p_rc_credit),
    .p_fc_release     (p_fc_release),
    .p_fc_slot        (p_fc_slot),
    .p_fc_returned    (p_fc_returned),
    .mq_valid         (mq_valid),
    .mq_write         (mq_write),
    .mq_addr          (mq_addr),
    .mq_sectors       (mq_sectors),
    .mq_tag           (mq_tag),
    .mq_wdata         (mq_wdata),
    .mq_wstrb         (mq_wstrb),
    .mq_id            (mq_id),
    .mq_seq           (mq_seq),
    .mq_pop           (mq_pop),
    .stack_valid      (stack_valid),
    .stack_id         (stack_id),
    .stack_sectors    (stack_sectors),
    .arrive_valid     (arrive_valid),
    .arrive_slot      (arrive_slot),
    .arrive_sectors   (arrive_sectors),
    .cfg_update       (cfg_update),
    .cfg_way_disable  (cfg_way_disable),
    .cfg_sharing      (cfg_sharing),
    .cfg_applied      (cfg_applied),
    .link_ready       (link_ready)
  );

  l2_link u_l2_link (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .link_rst_n     (link_rst_n),
    .mq_valid       (mq_valid),
    .mq_write       (mq_write),
    .mq_addr        (mq_addr),
    .mq_sectors     (mq_sectors),
    .mq_tag         (mq_tag),
    .mq_wdata       (mq_wdata),
    .mq_wstrb       (mq_wstrb),
    .mq_id          (mq_id),
    .mq_seq         (mq_seq),
    .mq_pop         (mq_pop),
    .stack_valid    (stack_valid),
    .stack_id       (stack_id),
    .stack_sectors  (stack_sectors),
    .link_ready     (link_ready),
    .l2b_valid      (l2b_valid),
    .l2b_core       (l2b_core),
    .l2b_slot       (l2b_slot),
    .l2b_sector     (l2b_sector),
    .l2b_data       (l2b_data),
    .l2b_taken      (l2b_taken),
    .l2_req_valid   (l2_req_valid),
    .l2_req_write   (l2_req_write),
    .l2_req_addr    (l2_req_addr),
    .l2_req_sectors (l2_req_sectors),
    .l2_req_tag     (l2_req_tag),
    .l2_req_wdata   (l2_req_wdata),
    .l2_req_wstrb   (l2_req_wstrb),
    .l2_req_credit  (l2_req_credit),
    .l2_rsp_valid   (l2_rsp_valid),
    .l2_rsp_tag     (l2_rsp_tag),
    .l2_rsp_sector  (l2_rsp_sector),
    .l2_rsp_data    (l2_rsp_data),
    .l2_rsp_credit  (l2_rsp_credit),
    .l2_link_reset  (l2_link_reset)
  );

  xbar u_xbar (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .test_enable    (test_enable),
    .p_ro_valid     (p_ro_valid),
    .p_ro_dest      (p_ro_dest),
    .p_ro_slot      (p_ro_slot),
    .p_ro_sectors   (p_ro_sectors),
    .p_ro_data      (p_ro_data),
    .p_ro_taken     (p_ro_taken),
    .l2b_valid      (l2b_valid),
    .l2b_core       (l2b_core),
    .l2b_slot       (l2b_slot),
    .l2b_sector     (l2b_sector),
    .l2b_data       (l2b_data),
    .l2b_taken      (l2b_taken),
    .p_ri_valid     (p_ri_valid),
    .p_ri_slot      (p_ri_slot),
    .p_ri_data      (p_ri_data),
    .arrive_valid   (arrive_valid),
    .arrive_slot    (arrive_slot),
    .arrive_sectors (arrive_sectors)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================
  l1d_partition u_part0 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .c_req_valid    (c0_req_valid),
    .c_req_ready    (part_req_ready[0]),
    .c_req_write    (c0_req_write),
    .c_req_addr     (c0_req_addr),
    .c_req_sectors  (c0_req_sectors),
    .c_req_id       (c0_req_id),
    .c_req_wdata    (c0_req_wdata),
    .c_req_wstrb    (c0_req_wstrb),
    .c_rsp_valid    (c0_rsp_valid),
    .c_rsp_write    (c0_rsp_write),
    .c_rsp_id       (c0_rsp_id),
    .c_rsp_sectors  (c0_rsp_sectors),
    .c_rsp_data     (c0_rsp_data),
    .sp_req_valid   (p_sp_req_valid[0]),
    .sp_req_write   (p_sp_req_write[0]),
    .sp_req_addr    (p_sp_req_addr[39:0]),
    .sp_req_sectors (p_sp_req_sectors[3:0]),
    .sp_req_id      (p_sp_req_id[5:0]),
    .sp_req_wdata   (p_sp_req_wdata[255:0]),
    .sp_req_wstrb   (p_sp_req_wstrb[31:0]),
    .sp_req_credit  (p_sp_req_credit[0]),
    .lc_valid       (p_lc_valid[0]),
    .lc_op          (p_lc_op[2:0]),
    .lc_set         (p_lc_set[5:0]),
    .lc_way         (p_lc_way[1:0]),
    .lc_sectors     (p_lc_sectors[3:0]),
    .lc_id          (p_lc_id[5:0]),
    .lc_slot        (p_lc_slot[1:0]),
    .lc_credit      (p_lc_credit[0]),
    .rc_valid       (p_rc_valid[2:0]),
    .rc_set         (p_rc_set[17:0]),
    .rc_way         (p_rc_way[5:0]),
    .rc_sectors     (p_rc_sectors[11:0]),
    .rc_dest        (p_rc_dest[5:0]),
    .rc_slot        (p_rc_slot[5:0]),
    .rc_credit      (p_rc_credit[2:0]),
    .ro_valid       (p_ro_valid[0]),
    .ro_dest        (p_ro_dest[1:0]),
    .ro_slot        (p_ro_slot[1:0]),
    .ro_sectors     (p_ro_sectors[3:0]),
    .ro_data        (p_ro_data[1023:0]),
    .ro_taken       (p_ro_taken[0]),
    .ri_valid       (p_ri_valid[3:0]),
    .ri_slot        (p_ri_slot[1:0]),
    .ri_data        (p_ri_data[1023:0]),
    .fc_release     (p_fc_release[0]),
    .fc_slot        (p_fc_slot[1:0]),
    .fc_returned    (p_fc_returned[0])
  );

  l1d_partition u_part1 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .c_req_valid    (c1_req_valid),
    .c_req_ready    (part_req_ready[1]),
    .c_req_write    (c1_req_write),
    .c_req_addr     (c1_req_addr),
    .c_req_sectors  (c1_req_sectors),
    .c_req_id       (c1_req_id),
    .c_req_wdata    (c1_req_wdata),
    .c_req_wstrb    (c1_req_wstrb),
    .c_rsp_valid    (c1_rsp_valid),
    .c_rsp_write    (c1_rsp_write),
    .c_rsp_id       (c1_rsp_id),
    .c_rsp_sectors  (c1_rsp_sectors),
    .c_rsp_data     (c1_rsp_data),
    .sp_req_valid   (p_sp_req_valid[1]),
    .sp_req_write   (p_sp_req_write[1]),
    .sp_req_addr    (p_sp_req_addr[79:40]),
    .sp_req_sectors (p_sp_req_sectors[7:4]),
    .sp_req_id      (p_sp_req_id[11:6]),
    .sp_req_wdata   (p_sp_req_wdata[511:256]),
    .sp_req_wstrb   (p_sp_req_wstrb[63:32]),
    .sp_req_credit  (p_sp_req_credit[1]),
    .lc_valid       (p_lc_valid[1]),
    .lc_op          (p_lc_op[5:3]),
    .lc_set         (p_lc_set[11:6]),
    .lc_way         (p_lc_way[3:2]),
    .lc_sectors     (p_lc_sectors[7:4]),
    .lc_id          (p_lc_id[11:6]),
    .lc_slot        (p_lc_slot[3:2]),
    .lc_credit      (p_lc_credit[1]),
    .rc_valid       (p_rc_valid[5:3]),
    .rc_set         (p_rc_set[35:18]),
    .rc_way         (p_rc_way[11:6]),
    .rc_sectors     (p_rc_sectors[23:12]),
    .rc_dest        (p_rc_dest[11:6]),
    .rc_slot        (p_rc_slot[11:6]),
    .rc_credit      (p_rc_credit[5:3]),
    .ro_valid       (p_ro_valid[1]),
    .ro_dest        (p_ro_dest[3:2]),
    .ro_slot        (p_ro_slot[3:2]),
    .ro_sectors     (p_ro_sectors[7:4]),
    .ro_data        (p_ro_data[2047:1024]),
    .ro_taken       (p_ro_taken[1]),
    .ri_valid       (p_ri_valid[7:4]),
    .ri_slot        (p_ri_slot[3:2]),
    .ri_data        (p_ri_data[2047:1024]),
    .fc_release     (p_fc_release[1]),
    .fc_slot        (p_fc_slot[3:2]),
    .fc_returned    (p_fc_returned[1])
  );

  l1d_partition u_part2 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .c_req_valid    (c2_req_valid),
    .c_req_ready    (part_req_ready[2]),
    .c_req_write    (c2_req_write),
    .c_req_addr     (c2_req_addr),
    .c_req_sectors  (c2_req_sectors),
    .c_req_id       (c2_req_id),
    .c_req_wdata    (c2_req_wdata),
    .c_req_wstrb    (c2_req_wstrb),
    .c_rsp_valid    (c2_rsp_valid),
    .c_rsp_write    (c2_rsp_write),
    .c_rsp_id       (c2_rsp_id),
    .c_rsp_sectors  (c2_rsp_sectors),
    .c_rsp_data     (c2_rsp_data),
    .sp_req_valid   (p_sp_req_valid[2]),
    .sp_req_write   (p_sp_req_write[2]),
    .sp_req_addr    (p_sp_req_addr[119:80]),
    .sp_req_sectors (p_sp_req_sectors[11:8]),
    .sp_req_id      (p_sp_req_id[17:12]),
    .sp_req_wdata   (p_sp_req_wdata[767:512]),
    .sp_req_wstrb   (p_sp_req_wstrb[95:64]),
    .sp_req_credit  (p_sp_req_credit[2]),
    .lc_valid       (p_lc_valid[2]),
    .lc_op          (p_lc_op[8:6]),
    .lc_set         (p_lc_set[17:12]),
    .lc_way         (p_lc_way[5:4]),
    .lc_sectors     (p_lc_sectors[11:8]),
    .lc_id          (p_lc_id[17:12]),
    .lc_slot        (p_lc_slot[5:4]),
    .lc_credit      (p_lc_credit[2]),
    .rc_valid       (p_rc_valid[8:6]),
    .rc_set         (p_rc_set[53:36]),
    .rc_way         (p_rc_way[17:12]),
    .rc_sectors     (p_rc_sectors[35:24]),
    .rc_dest        (p_rc_dest[17:12]),
    .rc_slot        (p_rc_slot[17:12]),
    .rc_credit      (p_rc_credit[8:6]),
    .ro_valid       (p_ro_valid[2]),
    .ro_dest        (p_ro_dest[5:4]),
    .ro_slot        (p_ro_slot[5:4]),
    .ro_sectors     (p_ro_sectors[11:8]),
    .ro_data        (p_ro_data[3071:2048]),
    .ro_taken       (p_ro_taken[2]),
    .ri_valid       (p_ri_valid[11:8]),
    .ri_slot        (p_ri_slot[5:4]),
    .ri_data        (p_ri_data[3071:2048]),
    .fc_release     (p_fc_release[2]),
    .fc_slot        (p_fc_slot[5:4]),
    .fc_returned    (p_fc_returned[2])
  );

  l1d_partition u_part3 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .c_req_valid    (c3_req_valid),
    .c_req_ready    (part_req_ready[3]),
    .c_req_write    (c3_req_write),
    .c_req_addr     (c3_req_addr),
    .c_req_sectors  (c3_req_sectors),
    .c_req_id       (c3_req_id),
    .c_req_wdata    (c3_req_wdata),
    .c_req_wstrb    (c3_req_wstrb),
    .c_rsp_valid    (c3_rsp_valid),
    .c_rsp_write    (c3_rsp_write),
    .c_rsp_id       (c3_rsp_id),
    .c_rsp_sectors  (c3_rsp_sectors),
    .c_rsp_data     (c3_rsp_data),
    .sp_req_valid   (p_sp_req_valid[3]),
    .sp_req_write   (p_sp_req_write[3]),
    .sp_req_addr    (p_sp_req_addr[159:120]),
    .sp_req_sectors (p_sp_req_sectors[15:12]),
    .sp_req_id      (p_sp_req_id[23:18]),
    .sp_req_wdata   (p_sp_req_wdata[1023:768]),
    .sp_req_wstrb   (p_sp_req_wstrb[127:96]),
    .sp_req_credit  (p_sp_req_credit[3]),
    .lc_valid       (p_lc_valid[3]),
    .lc_op          (p_lc_op[11:9]),
    .lc_set         (p_lc_set[23:18]),
    .lc_way         (p_lc_way[7:6]),
    .lc_sectors     (p_lc_sectors[15:12]),
    .lc_id          (p_lc_id[23:18]),
    .lc_slot        (p_lc_slot[7:6]),
    .lc_credit      (p_lc_credit[3]),
    .rc_valid       (p_rc_valid[11:9]),
    .rc_set         (p_rc_set[71:54]),
    .rc_way         (p_rc_way[23:18]),
    .rc_sectors     (p_rc_sectors[47:36]),
    .rc_dest        (p_rc_dest[23:18]),
    .rc_slot        (p_rc_slot[23:18]),
    .rc_credit      (p_rc_credit[11:9]),
    .ro_valid       (p_ro_valid[3]),
    .ro_dest        (p_ro_dest[7:6]),
    .ro_slot        (p_ro_slot[7:6]),
    .ro_sectors     (p_ro_sectors[15:12]),
    .ro_data        (p_ro_data[4095:3072]),
    .ro_taken       (p_ro_taken[3]),
    .ri_valid       (p_ri_valid[15:12]),
    .ri_slot        (p_ri_slot[7:6]),
    .ri_data        (p_ri_data[4095:3072]),
    .fc_release     (p_fc_release[3]),
    .fc_slot        (p_fc_slot[7:6]),
    .fc_returned    (p_fc_returned[3])
  );

  // ==========================================================================
  // Top scan chains
  // ==========================================================================
  // Chains 16 to 18 (clk) and 19 (hclk) are stitched after synthesis
  assign scan_out[19:16] = '0;

endmodule
