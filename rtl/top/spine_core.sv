// ============================================================================
// spine_core.sv : tag pipeline, dispatch, fills and miss queues
// ============================================================================

module spine_core
  import l1d_pkg::*;
#(
  // Sector banks of each partition, 4 or 2
  parameter int BANKS = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,

  // Request pass-through from the partitions
  input  logic [CORES-1:0]                  p_sp_req_valid,
  input  logic [CORES-1:0]                  p_sp_req_write,
  input  logic [CORES*ADDR_W-1:0]           p_sp_req_addr,
  input  logic [CORES*SECTORS-1:0]          p_sp_req_sectors,
  input  logic [CORES*ID_W-1:0]             p_sp_req_id,
  input  logic [CORES*SECTOR_BITS-1:0]      p_sp_req_wdata,
  input  logic [CORES*STRB_W-1:0]           p_sp_req_wstrb,
  output logic [CORES-1:0]                  p_sp_req_credit,

  // Command streams
  output logic [CORES-1:0]                  p_lc_valid,
  output logic [CORES*3-1:0]                p_lc_op,
  output logic [CORES*SET_W-1:0]            p_lc_set,
  output logic [CORES*WAY_W-1:0]            p_lc_way,
  output logic [CORES*SECTORS-1:0]          p_lc_sectors,
  output logic [CORES*ID_W-1:0]             p_lc_id,
  output logic [CORES*SLOT_W-1:0]           p_lc_slot,
  input  logic [CORES-1:0]                  p_lc_credit,

  // Remote commands, three groups per partition
  output logic [CORES*RC_GROUPS-1:0]         p_rc_valid,
  output logic [CORES*RC_GROUPS*SET_W-1:0]   p_rc_set,
  output logic [CORES*RC_GROUPS*WAY_W-1:0]   p_rc_way,
  output logic [CORES*RC_GROUPS*SECTORS-1:0] p_rc_sectors,
  output logic [CORES*RC_GROUPS*2-1:0]       p_rc_dest,
  output logic [CORES*RC_GROUPS*SLOT_W-1:0]  p_rc_slot,
  input  logic [CORES*RC_GROUPS-1:0]         p_rc_credit,

  // Fill slot release
  input  logic [CORES-1:0]                  p_fc_release,
  input  logic [CORES*SLOT_W-1:0]           p_fc_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CORES-1:0]                  p_fc_returned,
  /* verilator lint_on UNUSEDSIGNAL */

  // Miss queue heads toward l2_link
  output logic [CORES-1:0]                  mq_valid,
  output logic [CORES-1:0]                  mq_write,
  output logic [CORES*35-1:0]               mq_addr,
  output logic [CORES*SECTORS-1:0]          mq_sectors,
  output logic [CORES*5-1:0]                mq_tag,
  output logic [CORES*SECTOR_BITS-1:0]      mq_wdata,
  output logic [CORES*STRB_W-1:0]           mq_wstrb,
  output logic [CORES*ID_W-1:0]             mq_id,
  output logic [CORES*8-1:0]                mq_seq,
  input  logic [CORES-1:0]                  mq_pop,

  // Store acknowledgements from l2_link
  input  logic [CORES-1:0]                  stack_valid,
  input  logic [CORES*ID_W-1:0]             stack_id,
  input  logic [CORES*SECTORS-1:0]          stack_sectors,

  // Sector arrivals from xbar
  input  logic [CORES-1:0]                  arrive_valid,
  input  logic [CORES*SLOT_W-1:0]           arrive_slot,
  input  logic [CORES*SECTORS-1:0]          arrive_sectors,

  // Configuration from ahb_cfg
  input  logic                              cfg_update,
  input  logic [CORES*WAYS-1:0]             cfg_way_disable,
  input  logic                              cfg_sharing,
  output logic                              cfg_applied,

  input  logic                              link_ready
);

  localparam int LINE_W = TAG_W + SET_W;
  localparam int BITS   = CORES * WAYS;
  localparam int LIST   = 3 * RC_FIFO;

  // ==========================================================================
  // Internal nets
  // ==========================================================================
  // Tag replicas
  logic [CORES-1:0]               look_valid;
  logic [CORES*SET_W-1:0]         look_set;
  logic [CORES*TAG_W-1:0]         compare_tag;
  logic [CORES*SECTORS-1:0]       compare_sectors;
  logic [CORES*BITS-1:0]          compare_valid;
  logic [CORES*BITS-1:0]          hit_valid;
  logic [CORES*BITS-1:0]          hit_full;
  logic [CORES*CORES-1:0]         hit_core_valid;
  logic [CORES*CORES-1:0]         hit_core_full;
  logic [CORES*256-1:0]           rdata_a;
  logic [CORES*256-1:0]           rdata_b;

  // tag_update
  logic                           install_push;
  logic [1:0]                     install_core;
  logic [SLOT_W-1:0]              install_slot;
  logic [SET_W-1:0]               install_set;
  logic [WAY_W-1:0]               install_way;
  logic [TAG_W-1:0]               install_tag;
  logic [SECTORS-1:0]             install_sectors;
  logic                           install_merge;
  logic                           install_ready;
  logic [CORES-1:0]               sram_read;
  logic                           sram_write;
  logic                           sram_b;
  logic [SET_W-1:0]               sram_set;
  logic [255:0]                   sram_wdata;
  logic [CORES-1:0]               lookup_block;
  logic                           done_valid;
  logic [1:0]                     done_core;
  logic [SLOT_W-1:0]              done_slot;
  logic [SET_W-1:0]               done_set;
  logic [WAY_W-1:0]               done_way;

  // Compare-stage checks
  logic [CORES*SET_W-1:0]         check_set;
  logic [CORES*BITS-1:0]          check_valid;
  logic [CORES-1:0]               update_check;
  logic [CORES-1:0]               fill_check;

  // Fill slots
  logic [CORES*FILL_SLOTS-1:0]       slot_busy;
  logic [CORES*FILL_SLOTS-1:0]       slot_live;
  logic [CORES*FILL_SLOTS*TAG_W-1:0] slot_tag;
  logic [CORES*FILL_SLOTS*SET_W-1:0] slot_set;
  logic [CORES-1:0]               alloc_valid;
  logic [CORES*SLOT_W-1:0]        alloc_slot;
  logic [CORES*TAG_W-1:0]         alloc_tag;
  logic [CORES*SET_W-1:0]         alloc_set;
  logic [CORES*SECTORS-1:0]       alloc_sectors;
  logic [CORES*ID_W-1:0]          alloc_id;
  logic [CORES-1:0]               alloc_remote;
  logic [CORES-1:0]               alloc_sector;
  logic [CORES*WAY_W-1:0]         alloc_way;
  logic [CORES-1:0]               rslot_valid;
  logic [CORES*SLOT_W-1:0]        rslot_slot;

  // FILL and RETURN commands
  logic [CORES-1:0]               fill_valid;
  logic [2:0]                     fill_op;
  logic [SET_W-1:0]               fill_set;
  logic [WAY_W-1:0]               fill_way;
  logic [SECTORS-1:0]             fill_sectors;
  logic [ID_W-1:0]                fill_id;
  logic [SLOT_W-1:0]              fill_slot;
  logic [CORES-1:0]               fill_take;

  // Line valid events
  logic [1:0]                     lv_core;
  logic [SET_W-1:0]               lv_set;
  logic [WAYS-1:0]                lv_valid;
  logic                           victim_valid;
  logic [1:0]                     victim_core;
  logic [SET_W-1:0]               victim_set;
  logic [WAY_W-1:0]               victim_way;
  logic                           config_clear;
  logic [BITS-1:0]                config_mask;

  // Stores and touches
  logic [CORES-1:0]               store_valid;
  logic [CORES*SET_W-1:0]         store_set;
  logic [CORES*TAG_W-1:0]         store_tag;
  logic [CORES*BITS-1:0]          store_mask;
  logic [CORES-1:0]               touch_valid;
  logic [CORES*SET_W-1:0]         touch_set;
  logic [CORES*WAY_W-1:0]         touch_way;
  logic [CORES-1:0]               reserve_valid;
  logic [CORES*SET_W-1:0]         reserve_set;
  logic [CORES*WAY_W-1:0]         reserve_way;

  // Cross-core stage views
  logic [CORES*LINE_W-1:0]        compare_line;
  logic [CORES-1:0]               compare_store;
  logic [CORES*LINE_W-1:0]        verdict_line;
  logic [CORES-1:0]               verdict_valid;

  // Remote reads, per requester and per owner
  logic [CORES*LIST-1:0]          remote_valid_by_requester;
  logic [CORES*LIST*SET_W-1:0]    remote_set_by_requester;
  logic [CORES*LIST*WAY_W-1:0]    remote_way_by_requester;
  logic [CORES*LIST-1:0]          remote_valid_by_owner;
  logic [CORES*LIST*SET_W-1:0]    remote_set_by_owner;
  logic [CORES*LIST*WAY_W-1:0]    remote_way_by_owner;

  // Remote commands, per requester
  logic [CORES*3-1:0]             rc_valid;
  logic [CORES*3*SET_W-1:0]       rc_set;
  logic [CORES*3*WAY_W-1:0]       rc_way;
  logic [CORES*3*SECTORS-1:0]     rc_sectors;
  logic [CORES*3*SLOT_W-1:0]      rc_slot;
  logic [CORES*3-1:0]             rc_credit;

  // Miss queue pushes
  logic [CORES-1:0]               mq_push;
  logic [CORES-1:0]               mq_push_write;
  logic [CORES*35-1:0]            mq_push_addr;
  logic [CORES*SECTORS-1:0]       mq_push_sectors;
  logic [CORES*5-1:0]             mq_push_tag;
  logic [CORES*ID_W-1:0]          mq_push_id;
  logic [CORES-1:0]               mq_full;

  // Store data
  logic [CORES-1:0]               store_arrive;
  logic [CORES-1:0]               store_sent;

  // Configuration
  logic                           hold;
  logic                           sharing;
  logic [BITS-1:0]                way_disable;
  logic [CORES-1:0]               pipe_empty;
  logic [7:0]                     dispatch_seq;

  // ==========================================================================
  // Remote command and list wiring
  // ==========================================================================
  // Partition O's group g carries requester (O + 1 + g) mod 4, whose
  // dispatch holds that owner at index 2 - g.
  always_comb begin
    for (int o = 0; o < CORES; o++) begin
      for (int g = 0; g < RC_GROUPS; g++) begin
        int requester;
        int index;
        int from;
        int to;

        requester = (o + 1 + g) % CORES;
        index     = 2 - g;
        from      = requester * 3 + index;
        to        = o * RC_GROUPS + g;

        p_rc_valid[to]                        = rc_valid[from];
        p_rc_set[to * SET_W +: SET_W]         = rc_set[from * SET_W +: SET_W];
        p_rc_way[to * WAY_W +: WAY_W]         = rc_way[from * WAY_W +: WAY_W];
        p_rc_sectors[to * SECTORS +: SECTORS] = rc_sectors[from * SECTORS +: SECTORS];
        p_rc_dest[to * 2 +: 2]                = 2'(requester);
        p_rc_slot[to * SLOT_W +: SLOT_W]      = rc_slot[from * SLOT_W +: SLOT_W];
        rc_credit[from]                       = p_rc_credit[to];

        for (int e = 0; e < RC_FIFO; e++) begin
          int src;
          int dst;

          src = (requester * 3 + index) * RC_FIFO + e;
          dst = (o * RC_GROUPS + g) * RC_FIFO + e;

          remote_valid_by_owner[dst]                = remote_valid_by_requester[src];
          remote_set_by_owner[dst * SET_W +: SET_W] = remote_set_by_requester[src * SET_W +: SET_W];
          remote_way_by_owner[dst * WAY_W +: WAY_W] = remote_way_by_requester[src * WAY_W +: WAY_W];
        end
      end
    end
  end

  // ==========================================================================
  // Per-core units
  // ==========================================================================
  logic [CORES-1:0] check_install;

  assign check_install = update_check | fill_check;

  for (genvar k = 0; k < CORES; k++) begin : g_core

    tag_replica u_tag_replica (
      .clk             (clk),
      .look_valid      (look_valid[k]),
      .look_set        (look_set[k * SET_W +: SET_W]),
      .compare_tag     (compare_tag[k * TAG_W +: TAG_W]),
      .compare_sectors (compare_sectors[k * SECTORS +: SECTORS]),
      .compare_valid   (compare_valid[k * BITS +: BITS]),
      .hit_valid       (hit_valid[k * BITS +: BITS]),
      .hit_full        (hit_full[k * BITS +: BITS]),
      .hit_core_valid  (hit_core_valid[k * CORES +: CORES]),
      .hit_core_full   (hit_core_full[k * CORES +: CORES]),
      .install_read    (sram_read[k]),
      .install_write   (sram_write),
      .install_sram_b  (sram_b),
      .install_set     (sram_set),
      .install_wdata   (sram_wdata),
      .rdata_a         (rdata_a[k * 256 +: 256]),
      .rdata_b         (rdata_b[k * 256 +: 256])
    );

    dispatch #(
      .CORE  (k),
      .BANKS (BANKS)
    ) u_dispatch (
      .clk               (clk),
      .rst_n             (rst_n),
      .sp_req_valid      (p_sp_req_valid[k]),
      .sp_req_write      (p_sp_req_write[k]),
      .sp_req_addr       (p_sp_req_addr[k * ADDR_W +: ADDR_W]),
      .sp_req_sectors    (p_sp_req_sectors[k * SECTORS +: SECTORS]),
      .sp_req_id         (p_sp_req_id[k * ID_W +: ID_W]),
      .sp_req_credit     (p_sp_req_credit[k]),
      .lc_valid          (p_lc_valid[k]),
      .lc_op             (p_lc_op[k * 3 +: 3]),
      .lc_set            (p_lc_set[k * SET_W +: SET_W]),
      .lc_way            (p_lc_way[k * WAY_W +: WAY_W]),
      .lc_sectors        (p_lc_sectors[k * SECTORS +: SECTORS]),
      .lc_id             (p_lc_id[k * ID_W +: ID_W]),
      .lc_slot           (p_lc_slot[k * SLOT_W +: SLOT_W]),
      .lc_credit         (p_lc_credit[k]),
      .rc_valid          (rc_valid[k * 3 +: 3]),
      .rc_set            (rc_set[k * 3 * SET_W +: 3 * SET_W]),
      .rc_way            (rc_way[k * 3 * WAY_W +: 3 * WAY_W]),
      .rc_sectors        (rc_sectors[k * 3 * SECTORS +: 3 * SECTORS]),
      .rc_slot           (rc_slot[k * 3 * SLOT_W +: 3 * SLOT_W]),
      .rc_credit         (rc_credit[k * 3 +: 3]),
      .remote_valid      (remote_valid_by_requester[k * LIST +: LIST]),
      .remote_set        (remote_set_by_requester[k * LIST * SET_W +: LIST * SET_W]),
      .remote_way        (remote_way_by_requester[k * LIST * WAY_W +: LIST * WAY_W]),
      .look_valid        (look_valid[k]),
      .look_set          (look_set[k * SET_W +: SET_W]),
      .compare_tag       (compare_tag[k * TAG_W +: TAG_W]),
      .compare_sectors   (compare_sectors[k * SECTORS +: SECTORS]),
      .compare_valid     (compare_valid[k * BITS +: BITS]),
      .hit_valid         (hit_valid[k * BITS +: BITS]),
      .hit_full          (hit_full[k * BITS +: BITS]),
      .hit_core_valid    (hit_core_valid[k * CORES +: CORES]),
      .hit_core_full     (hit_core_full[k * CORES +: CORES]),
      .lookup_block      (lookup_block[k]),
      .check_set         (check_set[k * SET_W +: SET_W]),
      .check_valid       (check_valid[k * BITS +: BITS]),
      .check_install     (check_install[k]),
      .slot_busy         (slot_busy[k * FILL_SLOTS +: FILL_SLOTS]),
      .slot_live         (slot_live[k * FILL_SLOTS +: FILL_SLOTS]),
      .slot_tag          (slot_tag[k * FILL_SLOTS * TAG_W +: FILL_SLOTS * TAG_W]),
      .slot_set          (slot_set[k * FILL_SLOTS * SET_W +: FILL_SLOTS * SET_W]),
      .alloc_valid       (alloc_valid[k]),
      .alloc_slot        (alloc_slot[k * SLOT_W +: SLOT_W]),
      .alloc_tag         (alloc_tag[k * TAG_W +: TAG_W]),
      .alloc_set         (alloc_set[k * SET_W +: SET_W]),
      .alloc_sectors     (alloc_sectors[k * SECTORS +: SECTORS]),
      .alloc_id          (alloc_id[k * ID_W +: ID_W]),
      .alloc_remote      (alloc_remote[k]),
      .alloc_sector      (alloc_sector[k]),
      .alloc_way         (alloc_way[k * WAY_W +: WAY_W]),
      .rslot_valid       (rslot_valid[k]),
      .rslot_slot        (rslot_slot[k * SLOT_W +: SLOT_W]),
      .fill_valid        (fill_valid[k]),
      .fill_op           (fill_op),
      .fill_set          (fill_set),
      .fill_way          (fill_way),
      .fill_sectors      (fill_sectors),
      .fill_id           (fill_id),
      .fill_slot         (fill_slot),
      .fill_take         (fill_take[k]),
      .stack_valid       (stack_valid[k]),
      .stack_id          (stack_id[k * ID_W +: ID_W]),
      .stack_sectors     (stack_sectors[k * SECTORS +: SECTORS]),
      .mq_push           (mq_push[k]),
      .mq_push_write     (mq_push_write[k]),
      .mq_push_addr      (mq_push_addr[k * 35 +: 35]),
      .mq_push_sectors   (mq_push_sectors[k * SECTORS +: SECTORS]),
      .mq_push_tag       (mq_push_tag[k * 5 +: 5]),
      .mq_push_id        (mq_push_id[k * ID_W +: ID_W]),
      .mq_full           (mq_full[k]),
      .store_sent        (store_sent[k]),
      .compare_line      (compare_line[k * LINE_W +: LINE_W]),
      .compare_store     (compare_store[k]),
      .verdict_line      (verdict_line[k * LINE_W +: LINE_W]),
      .verdict_valid     (verdict_valid[k]),
      .all_compare_line  (compare_line),
      .all_compare_store (compare_store),
      .all_verdict_line  (verdict_line),
      .all_verdict_valid (verdict_valid),
      .all_store_valid   (store_valid),
      .store_valid       (store_valid[k]),
      .store_set         (store_set[k * SET_W +: SET_W]),
      .store_tag         (store_tag[k * TAG_W +: TAG_W]),
      .store_mask        (store_mask[k * BITS +: BITS]),
      .touch_valid       (touch_valid[k]),
      .touch_set         (touch_set[k * SET_W +: SET_W]),
      .touch_way         (touch_way[k * WAY_W +: WAY_W]),
      .reserve_valid     (reserve_valid[k]),
      .reserve_set       (reserve_set[k * SET_W +: SET_W]),
      .reserve_way       (reserve_way[k * WAY_W +: WAY_W]),
      .hold              (hold),
      .sharing           (sharing),
      .way_disable       (way_disable),
      .link_ready        (link_ready),
      .pipe_empty        (pipe_empty[k])
    );

    miss_queue u_miss_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .push         (mq_push[k]),
      .push_write   (mq_push_write[k]),
      .push_addr    (mq_push_addr[k * 35 +: 35]),
      .push_sectors (mq_push_sectors[k * SECTORS +: SECTORS]),
      .push_tag     (mq_push_tag[k * 5 +: 5]),
      .push_id      (mq_push_id[k * ID_W +: ID_W]),
      .push_seq     (dispatch_seq),
      .full         (mq_full[k]),
      .mq_valid     (mq_valid[k]),
      .mq_write     (mq_write[k]),
      .mq_addr      (mq_addr[k * 35 +: 35]),
      .mq_sectors   (mq_sectors[k * SECTORS +: SECTORS]),
      .mq_tag       (mq_tag[k * 5 +: 5]),
      .mq_id        (mq_id[k * ID_W +: ID_W]),
      .mq_seq       (mq_seq[k * 8 +: 8]),
      .mq_pop       (mq_pop[k])
    );

    // Stores reach L2 in arrival order, so a store at the miss queue head
    // finds its data at the head of store_data.
    assign store_arrive[k] = p_sp_req_valid[k] && p_sp_req_write[k];
    assign store_sent[k]   = mq_pop[k] && mq_write[k];

    store_data u_store_data (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .push        (store_arrive[k]),
      .push_wdata  (p_sp_req_wdata[k * SECTOR_BITS +: SECTOR_BITS]),
      .push_wstrb  (p_sp_req_wstrb[k * STRB_W +: STRB_W]),
      .head_wdata  (mq_wdata[k * SECTOR_BITS +: SECTOR_BITS]),
      .head_wstrb  (mq_wstrb[k * STRB_W +: STRB_W]),
      .pop         (store_sent[k])
    );

  end

  // ==========================================================================
  // Dispatch order stamp
  // ==========================================================================
  // One stamp per cycle with a push. Pushes of one cycle share it, and
  // l2_link orders them by core number.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_seq <= '0;
    end
    else if (|mq_push) begin
      dispatch_seq <= dispatch_seq + 8'd1;
    end
  end

  // ==========================================================================
  // Shared units
  // ==========================================================================
  line_valid u_line_valid (
    .clk           (clk),
    .rst_n         (rst_n),
    .issue_set     (look_set),
    .look_set      (check_set),
    .look_valid    (check_valid),
    .fill_core     (lv_core),
    .fill_set      (lv_set),
    .fill_valid    (lv_valid),
    .store_valid   (store_valid),
    .store_set     (store_set),
    .store_mask    (store_mask),
    .victim_valid  (victim_valid),
    .victim_core   (victim_core),
    .victim_set    (victim_set),
    .victim_way    (victim_way),
    .install_valid (done_valid),
    .install_core  (done_core),
    .install_set   (done_set),
    .install_way   (done_way),
    .config_clear  (config_clear),
    .config_mask   (config_mask)
  );

  tag_update u_tag_update (
    .clk             (clk),
    .rst_n           (rst_n),
    .install_push    (install_push),
    .install_core    (install_core),
    .install_slot    (install_slot),
    .install_set     (install_set),
    .install_way     (install_way),
    .install_tag     (install_tag),
    .install_sectors (install_sectors),
    .install_merge   (install_merge),
    .install_ready   (install_ready),
    .sram_read       (sram_read),
    .sram_write      (sram_write),
    .sram_b          (sram_b),
    .sram_set        (sram_set),
    .sram_wdata      (sram_wdata),
    .rdata_a         (rdata_a),
    .rdata_b         (rdata_b),
    .lookup_block    (lookup_block),
    .done_valid      (done_valid),
    .done_core       (done_core),
    .done_slot       (done_slot),
    .done_set        (done_set),
    .done_way        (done_way),
    .check_set       (check_set),
    .check_hit       (update_check)
  );

  fill_ctrl u_fill_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .alloc_tag        (alloc_tag),
    .alloc_set        (alloc_set),
    .alloc_sectors    (alloc_sectors),
    .alloc_id         (alloc_id),
    .alloc_remote     (alloc_remote),
    .alloc_sector     (alloc_sector),
    .alloc_way        (alloc_way),
    .slot_busy        (slot_busy),
    .slot_live        (slot_live),
    .slot_tag         (slot_tag),
    .slot_set         (slot_set),
    .rslot_valid      (rslot_valid),
    .rslot_slot       (rslot_slot),
    .arrive_valid     (arrive_valid),
    .arrive_slot      (arrive_slot),
    .arrive_sectors   (arrive_sectors),
    .release_valid    (p_fc_release),
    .release_slot     (p_fc_slot),
    .store_valid      (store_valid),
    .store_tag        (store_tag),
    .store_set        (store_set),
    .touch_valid      (touch_valid),
    .touch_set        (touch_set),
    .touch_way        (touch_way),
    .remote_valid     (remote_valid_by_owner),
    .remote_set       (remote_set_by_owner),
    .remote_way       (remote_way_by_owner),
    .remote_new_valid (p_rc_valid),
    .remote_new_set   (p_rc_set),
    .remote_new_way   (p_rc_way),
    .reserve_valid    (reserve_valid),
    .reserve_set      (reserve_set),
    .reserve_way      (reserve_way),
    .lv_core          (lv_core),
    .lv_set           (lv_set),
    .lv_valid         (lv_valid),
    .victim_valid     (victim_valid),
    .victim_core      (victim_core),
    .victim_set       (victim_set),
    .victim_way       (victim_way),
    .install_push     (install_push),
    .install_core     (install_core),
    .install_slot     (install_slot),
    .install_set      (install_set),
    .install_way      (install_way),
    .install_tag      (install_tag),
    .install_sectors  (install_sectors),
    .install_merge    (install_merge),
    .install_ready    (install_ready),
    .done_valid       (done_valid),
    .done_core        (done_core),
    .done_slot        (done_slot),
    .fill_valid       (fill_valid),
    .fill_op          (fill_op),
    .fill_set         (fill_set),
    .fill_way         (fill_way),
    .fill_sectors     (fill_sectors),
    .fill_id          (fill_id),
    .fill_slot        (fill_slot),
    .fill_take        (fill_take),
    .check_set        (check_set),
    .check_hit        (fill_check),
    .cfg_update       (cfg_update),
    .cfg_way_disable  (cfg_way_disable),
    .cfg_sharing      (cfg_sharing),
    .cfg_applied      (cfg_applied),
    .pipe_empty       (pipe_empty),
    .hold             (hold),
    .way_disable      (way_disable),
    .sharing          (sharing),
    .config_clear     (config_clear),
    .config_mask      (config_mask)
  );

endmodule
