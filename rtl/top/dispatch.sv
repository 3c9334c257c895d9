// ============================================================================
// dispatch.sv : one core's lookups, verdicts and command stream
// ============================================================================

module dispatch
  import l1d_pkg::*;
#(
  parameter int CORE  = 0,
  // Sector banks of each partition, 4 or 2
  parameter int BANKS = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // Requests from the partition
  input  logic                             sp_req_valid,
  input  logic                             sp_req_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDR_W-1:0]                sp_req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SECTORS-1:0]               sp_req_sectors,
  input  logic [ID_W-1:0]                  sp_req_id,
  output logic                             sp_req_credit,

  // Command stream to the partition
  output logic                             lc_valid,
  output logic [2:0]                       lc_op,
  output logic [SET_W-1:0]                 lc_set,
  output logic [WAY_W-1:0]                 lc_way,
  output logic [SECTORS-1:0]               lc_sectors,
  output logic [ID_W-1:0]                  lc_id,
  output logic [SLOT_W-1:0]                lc_slot,
  input  logic                             lc_credit,

  // Remote commands, index i for owner (CORE + 1 + i) mod 4
  output logic [2:0]                       rc_valid,
  output logic [3*SET_W-1:0]               rc_set,
  output logic [3*WAY_W-1:0]               rc_way,
  output logic [3*SECTORS-1:0]             rc_sectors,
  output logic [3*SLOT_W-1:0]              rc_slot,
  input  logic [2:0]                       rc_credit,

  // Remote reads not yet granted, same owner index
  output logic [3*RC_FIFO-1:0]             remote_valid,
  output logic [3*RC_FIFO*SET_W-1:0]       remote_set,
  output logic [3*RC_FIFO*WAY_W-1:0]       remote_way,

  // Tag replica
  output logic                             look_valid,
  output logic [SET_W-1:0]                 look_set,
  output logic [TAG_W-1:0]                 compare_tag,
  output logic [SECTORS-1:0]               compare_sectors,
  output logic [CORES*WAYS-1:0]            compare_valid,
  input  logic [CORES*WAYS-1:0]            hit_valid,
  input  logic [CORES*WAYS-1:0]            hit_full,
  input  logic [CORES-1:0]                 hit_core_valid,
  input  logic [CORES-1:0]                 hit_core_full,
  input  logic                             lookup_block,

  // Compare-stage reads of line_valid and the install checks (R2)
  output logic [SET_W-1:0]                 check_set,
  input  logic [CORES*WAYS-1:0]            check_valid,
  input  logic                             check_install,

  // Own fill slots
  input  logic [FILL_SLOTS-1:0]            slot_busy,
  input  logic [FILL_SLOTS-1:0]            slot_live,
  input  logic [FILL_SLOTS*TAG_W-1:0]      slot_tag,
  input  logic [FILL_SLOTS*SET_W-1:0]      slot_set,
  output logic                             alloc_valid,
  output logic [SLOT_W-1:0]                alloc_slot,
  output logic [TAG_W-1:0]                 alloc_tag,
  output logic [SET_W-1:0]                 alloc_set,
  output logic [SECTORS-1:0]               alloc_sectors,
  output logic [ID_W-1:0]                  alloc_id,
  output logic                             alloc_remote,
  output logic                             alloc_sector,
  output logic [WAY_W-1:0]                 alloc_way,
  output logic                             rslot_valid,
  output logic [SLOT_W-1:0]                rslot_slot,

  // Fill and return commands from fill_ctrl
  input  logic                             fill_valid,
  input  logic [2:0]                       fill_op,
  input  logic [SET_W-1:0]                 fill_set,
  input  logic [WAY_W-1:0]                 fill_way,
  input  logic [SECTORS-1:0]               fill_sectors,
  input  logic [ID_W-1:0]                  fill_id,
  input  logic [SLOT_W-1:0]                fill_slot,
  output logic                             fill_take,

  // Store acknowledgements from l2_link
  input  logic                             stack_valid,
  input  logic [ID_W-1:0]                  stack_id,
  input  logic [SECTORS-1:0]               stack_sectors,

  // Miss queue
  output logic                             mq_push,
  output logic                             mq_push_write,
  output logic [34:0]                      mq_push_addr,
  output logic [SECTORS-1:0]               mq_push_sectors,
  output logic [4:0]                       mq_push_tag,
  output logic [ID_W-1:0]                  mq_push_id,
  input  logic                             mq_full,

  // A store of this core left on L2 this cycle
  input  logic                             store_sent,

  // Own stages toward the other cores
  output logic [TAG_W+SET_W-1:0]           compare_line,
  output logic                             compare_store,
  output logic [TAG_W+SET_W-1:0]           verdict_line,
  output logic                             verdict_valid,

  // All cores' stages and accepted stores, own included
  input  logic [CORES*(TAG_W+SET_W)-1:0]   all_compare_line,
  input  logic [CORES-1:0]                 all_compare_store,
  input  logic [CORES*(TAG_W+SET_W)-1:0]   all_verdict_line,
  input  logic [CORES-1:0]                 all_verdict_valid,
  input  logic [CORES-1:0]                 all_store_valid,

  // Accepted store (R3, R4), registered
  output logic                             store_valid,
  output logic [SET_W-1:0]                 store_set,
  output logic [TAG_W-1:0]                 store_tag,
  output logic [CORES*WAYS-1:0]            store_mask,

  // Local hit for replacement, registered
  output logic                             touch_valid,
  output logic [SET_W-1:0]                 touch_set,
  output logic [WAY_W-1:0]                 touch_way,

  // Sector fill reservation, registered
  output logic                             reserve_valid,
  output logic [SET_W-1:0]                 reserve_set,
  output logic [WAY_W-1:0]                 reserve_way,

  // Configuration and link
  input  logic                             hold,
  input  logic                             sharing,
  input  logic [CORES*WAYS-1:0]            way_disable,
  input  logic                             link_ready,
  output logic                             pipe_empty
);

  localparam int LINE_W   = TAG_W + SET_W;
  localparam int BITS     = CORES * WAYS;
  localparam int FIFO_IDX = 3;
  localparam int PTR_W    = FIFO_IDX + 1;

  // ==========================================================================
  // Spine input FIFO
  // ==========================================================================
  // An entry stays until its verdict is accepted, so a replay rewinds the
  // issue pointer to the oldest entry. Store data waits in store_data.
  logic [TAG_W-1:0]   fifo_tag     [SPINE_FIFO];
  logic [SET_W-1:0]   fifo_set     [SPINE_FIFO];
  logic [SECTORS-1:0] fifo_sectors [SPINE_FIFO];
  logic [ID_W-1:0]    fifo_id      [SPINE_FIFO];
  logic               fifo_write   [SPINE_FIFO];

  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   issue_ptr;
  logic [PTR_W-1:0]   retire_ptr;

  always_ff @(posedge clk) begin
    if (sp_req_valid) begin
      fifo_tag[write_ptr[FIFO_IDX-1:0]]     <= sp_req_addr[39:13];
      fifo_set[write_ptr[FIFO_IDX-1:0]]     <= sp_req_addr[12:7];
      fifo_sectors[write_ptr[FIFO_IDX-1:0]] <= sp_req_sectors;
      fifo_id[write_ptr[FIFO_IDX-1:0]]      <= sp_req_id;
      fifo_write[write_ptr[FIFO_IDX-1:0]]   <= sp_req_write;
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================
  logic replay;
  logic accept;
  logic issue;

  assign issue      = (issue_ptr != write_ptr) && !lookup_block && !hold;
  assign look_valid = issue;
  assign look_set   = fifo_set[issue_ptr[FIFO_IDX-1:0]];

  // Compare stage registers
  logic               c_valid;
  logic [PTR_W-1:0]   c_ptr;
  logic [TAG_W-1:0]   c_tag;
  logic [SET_W-1:0]   c_set;
  logic [SECTORS-1:0] c_sectors;
  logic [ID_W-1:0]    c_id;
  logic               c_write;

  always_ff @(posedge clk) begin
    if (issue) begin
      c_ptr     <= issue_ptr;
      c_tag     <= fifo_tag[issue_ptr[FIFO_IDX-1:0]];
      c_set     <= fifo_set[issue_ptr[FIFO_IDX-1:0]];
      c_sectors <= fifo_sectors[issue_ptr[FIFO_IDX-1:0]];
      c_id      <= fifo_id[issue_ptr[FIFO_IDX-1:0]];
      c_write   <= fifo_write[issue_ptr[FIFO_IDX-1:0]];
    end
  end

  // ==========================================================================
  // Compare stage
  // ==========================================================================
  // The SRAM read and the way compares run in tag_replica. Everything the
  // verdict can learn before the next edge is prepared here.
  logic [LINE_W-1:0]     c_line;
  logic [FILL_SLOTS-1:0] c_pending;
  logic [CORES-1:0]      c_same_verdict;
  logic [CORES-1:0]      c_lower_store;

  assign c_line          = {c_tag, c_set};
  assign compare_tag     = c_tag;
  assign compare_sectors = c_sectors;
  assign check_set       = c_set;
  assign compare_valid   = check_valid & ~way_disable;
  assign compare_line    = c_line;
  assign compare_store   = c_valid && c_write;

  // Pending fills of this core for the line (R5)
  always_comb begin
    for (int s = 0; s < FILL_SLOTS; s++) begin
      c_pending[s] = slot_live[s]
                  && slot_tag[s * TAG_W +: TAG_W] == c_tag
                  && slot_set[s * SET_W +: SET_W] == c_set;
    end
  end

  // Same line as a request in a verdict stage now, own core included
  always_comb begin
    for (int k = 0; k < CORES; k++) begin
      c_same_verdict[k] = all_verdict_line[k * LINE_W +: LINE_W] == c_line;
    end
  end

  // Store of a lower-numbered core to the same line in this same stage
  always_comb begin
    c_lower_store = '0;
    for (int k = 0; k < CORE; k++) begin
      c_lower_store[k] = all_compare_store[k]
                      && all_compare_line[k * LINE_W +: LINE_W] == c_line;
    end
  end

  // Verdict stage registers
  logic                  v_valid;
  logic [PTR_W-1:0]      v_ptr;
  logic [TAG_W-1:0]      v_tag;
  logic [SET_W-1:0]      v_set;
  logic [SECTORS-1:0]    v_sectors;
  logic [ID_W-1:0]       v_id;
  logic                  v_write;
  logic                  v_install;
  logic [FILL_SLOTS-1:0] v_pending;
  logic [CORES-1:0]      v_same_verdict;
  logic [CORES-1:0]      v_lower_store;

  always_ff @(posedge clk) begin
    v_ptr          <= c_ptr;
    v_tag          <= c_tag;
    v_set          <= c_set;
    v_sectors      <= c_sectors;
    v_id           <= c_id;
    v_write        <= c_write;
    v_install      <= check_install;
    v_pending      <= c_pending;
    v_same_verdict <= c_same_verdict;
    v_lower_store  <= c_lower_store;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      v_valid <= 1'b0;
    end
    else begin
      c_valid <= issue && !replay;
      v_valid <= c_valid && !replay;
    end
  end

  assign verdict_line  = {v_tag, v_set};
  assign verdict_valid = v_valid;
  assign pipe_empty    = !c_valid && !v_valid;

  // ==========================================================================
  // Verdict, hits
  // ==========================================================================
  // A store accepted in the previous cycle clears its line in the other
  // cores at the next edge, after this hit vector was taken. Behind a store
  // of its own core, a lookup ignores the other cores' copies. Behind a
  // store of another core, it replays.
  logic [BITS-1:0]  hit;
  logic [BITS-1:0]  full;
  logic [WAYS-1:0]  own_hit;
  logic             own_line;
  logic             local_full;
  logic [WAY_W-1:0] own_way;
  logic             own_store_before;
  logic             other_store_before;

  always_comb begin
    other_store_before = 1'b0;
    for (int k = 0; k < CORES; k++) begin
      if (k != CORE && v_same_verdict[k] && all_store_valid[k]) begin
        other_store_before = 1'b1;
      end
    end
  end

  assign own_store_before = v_same_verdict[CORE] && all_store_valid[CORE];

  assign hit        = hit_valid;
  assign full       = hit_full;
  assign own_hit    = hit[CORE * WAYS +: WAYS];
  assign own_line   = hit_core_valid[CORE];
  assign local_full = hit_core_full[CORE];

  always_comb begin
    own_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (own_hit[w]) begin
        own_way = WAY_W'(w);
      end
    end
  end

  // Remote owner, the lowest core number with every requested sector
  logic [CORES-1:0] remote_core;
  logic [CORES-1:0] remote_first;
  logic             remote_hit;
  logic [WAY_W-1:0] remote_way_sel;

  always_comb begin
    for (int k = 0; k < CORES; k++) begin
      remote_core[k] = (k != CORE) && sharing && !own_store_before && hit_core_full[k];
    end
  end

  always_comb begin
    logic seen;
    seen         = 1'b0;
    remote_first = '0;
    for (int k = 0; k < CORES; k++) begin
      remote_first[k] = remote_core[k] && !seen;
      seen            = seen || remote_core[k];
    end
  end

  assign remote_hit = |remote_core;

  always_comb begin
    logic [WAYS-1:0] ways;
    ways = '0;
    for (int k = 0; k < CORES; k++) begin
      if (remote_first[k]) begin
        ways = full[k * WAYS +: WAYS];
      end
    end
    remote_way_sel = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (ways[w]) begin
        remote_way_sel = WAY_W'(w);
      end
    end
  end

  // ==========================================================================
  // Verdict, outcome
  // ==========================================================================
  logic do_read;
  logic do_sector;
  logic do_remote;
  logic do_miss;
  logic do_store;
  logic store_local;
  logic needs_slot;

  assign do_read     = !v_write && own_line && local_full;
  assign do_sector   = !v_write && own_line && !local_full;
  assign do_remote   = !v_write && !own_line && remote_hit;
  assign do_miss     = !v_write && !own_line && !remote_hit;
  assign do_store    = v_write;
  assign store_local = own_line && local_full;
  assign needs_slot  = do_sector || do_remote || do_miss;

  // ==========================================================================
  // Resources
  // ==========================================================================
  // Command credits and stream slot
  logic [2:0] lc_count;
  logic       lc_credit_q;
  logic       lc_avail_1;
  logic       lc_avail_2;
  logic       rslot_due;
  logic       stack_ready;
  logic       stack_take;
  logic       stream_free;
  logic       remote_stream;

  assign lc_avail_1 = (lc_count != '0) || lc_credit_q;
  assign lc_avail_2 = (lc_count >= 3'd2) || ((lc_count == 3'd1) && lc_credit_q);

  assign fill_take     = fill_valid && !rslot_due && lc_avail_1;
  assign stack_take    = stack_ready && !fill_valid && !rslot_due && lc_avail_1;
  assign stream_free   = !rslot_due && !fill_valid && !stack_ready && lc_avail_1;

  // A remote hit pays now for its RSLOT, RSLOT_DELAY cycles later.
  assign remote_stream = (fill_take || stack_take) ? lc_avail_2 : lc_avail_1;

  // Remote command credits
  logic [2:0] rc_count [3];
  logic [2:0] rc_credit_q;
  logic [2:0] rc_avail;
  logic       remote_credit;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      rc_avail[i] = (rc_count[i] != '0) || rc_credit_q[i];
    end
  end

  always_comb begin
    remote_credit = 1'b0;
    for (int i = 0; i < 3; i++) begin
      if (remote_first[(CORE + 1 + i) % CORES]) begin
        remote_credit = rc_avail[i];
      end
    end
  end

  // Fill slot
  logic              slot_free;
  logic [SLOT_W-1:0] free_slot;

  assign slot_free = !(&slot_busy);

  always_comb begin
    free_slot = '0;
    for (int s = FILL_SLOTS - 1; s >= 0; s--) begin
      if (!slot_busy[s]) begin
        free_slot = SLOT_W'(s);
      end
    end
  end

  // Miss queue, link and stores waiting for acknowledgement
  logic       queue_ok;
  logic [3:0] stores_open;
  logic       stores_ok;

  assign queue_ok  = !mq_full && link_ready;
  assign stores_ok = stores_open != 4'd8;

  // Each outcome's resources are ready early, and the outcome only selects.
  logic store_ok;
  logic fill_ok;
  logic remote_ok;
  logic ok;

  assign store_ok  = stream_free && queue_ok && stores_ok;
  assign fill_ok   = slot_free && queue_ok;
  assign remote_ok = slot_free && remote_stream && remote_credit;

  assign ok = (do_store && store_ok)
           || (do_read && stream_free)
           || ((do_sector || do_miss) && fill_ok)
           || (do_remote && remote_ok);

  // ==========================================================================
  // Replay
  // ==========================================================================
  // R5 also counts a fill allocated by the previous verdict of this core,
  // which the compare stage could not see yet.
  logic prev_alloc;
  logic pending;
  logic lower_store;

  assign pending     = |(v_pending & slot_live) || (v_same_verdict[CORE] && prev_alloc);
  assign lower_store = |(v_lower_store & all_verdict_valid);

  assign replay = v_valid && (v_install
                           || (pending && !(own_line && local_full))
                           || lower_store
                           || other_store_before
                           || hold
                           || !ok);
  assign accept = v_valid && !replay;

  // ==========================================================================
  // Pointers and credits
  // ==========================================================================
  // The verdict arrives late in the cycle, so every count it moves is
  // prepared both ways and the verdict only selects.
  logic             cmd_issue;
  logic             remote_issue;
  logic [PTR_W-1:0] retire_next;
  logic [PTR_W-1:0] issue_next;
  logic [2:0]       lc_base;
  logic [2:0]       lc_base_less;

  assign cmd_issue    = accept && (do_read || do_store);
  assign remote_issue = accept && do_remote;
  assign retire_next  = retire_ptr + PTR_W'(1);
  assign issue_next   = issue_ptr + PTR_W'(issue);
  assign lc_base      = lc_count + 3'(lc_credit_q) - 3'(fill_take || stack_take);
  assign lc_base_less = lc_base - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr     <= '0;
      issue_ptr     <= '0;
      retire_ptr    <= '0;
      lc_count      <= 3'(LC_FIFO);
      lc_credit_q   <= 1'b0;
      rc_credit_q   <= '0;
      prev_alloc    <= 1'b0;
    end
    else begin
      write_ptr     <= write_ptr + PTR_W'(sp_req_valid);
      lc_credit_q   <= lc_credit;
      rc_credit_q   <= rc_credit;
      prev_alloc    <= accept && needs_slot;

      if (accept) begin
        retire_ptr <= retire_next;
      end

      if (replay) begin
        issue_ptr <= v_ptr;
      end
      else begin
        issue_ptr <= issue_next;
      end

      if (cmd_issue || remote_issue) begin
        lc_count <= lc_base_less;
      end
      else begin
        lc_count <= lc_base;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request credits
  // --------------------------------------------------------------------------
  // A load's credit is returned at its verdict and a store's once its L2
  // write has been sent, so store_data never holds more stores than it has
  // entries. Both can fall due in one cycle, so the surplus is counted and
  // the credits leave one pulse a cycle.
  logic       load_retired;
  logic       store_sent_q;
  logic [3:0] credits_owed;
  logic       credits_any;
  logic [3:0] credits_more;
  logic [3:0] credits_less;

  assign load_retired = accept && !v_write;
  assign credits_any  = credits_owed != '0;
  assign credits_more = credits_owed + 4'd1;
  assign credits_less = credits_owed - 4'(credits_any);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_sent_q  <= 1'b0;
      credits_owed  <= '0;
      sp_req_credit <= 1'b0;
    end
    else begin
      store_sent_q  <= store_sent;
      sp_req_credit <= load_retired || store_sent_q || credits_any;

      if (load_retired) begin
        credits_owed <= store_sent_q ? credits_more : credits_owed;
      end
      else begin
        credits_owed <= store_sent_q ? credits_owed : credits_less;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Remote command credits
  // --------------------------------------------------------------------------
  logic [2:0] rc_base      [3];
  logic [2:0] rc_base_less [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      rc_base[i]      = rc_count[i] + 3'(rc_credit_q[i]);
      rc_base_less[i] = rc_base[i] - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (!rst_n) begin
        rc_count[i] <= 3'(RC_FIFO);
      end
      else if (remote_issue && remote_first[(CORE + 1 + i) % CORES]) begin
        rc_count[i] <= rc_base_less[i];
      end
      else begin
        rc_count[i] <= rc_base[i];
      end
    end
  end

  // ==========================================================================
  // Remote reads not yet granted
  // ==========================================================================
  // The owner returns rc credits in command order, so each owner's list is a
  // FIFO popped by the credit.
  logic [RC_FIFO-1:0] list_valid [3];
  logic [SET_W-1:0]   list_set   [3][RC_FIFO];
  logic [WAY_W-1:0]   list_way   [3][RC_FIFO];
  logic [1:0]         list_head  [3];
  logic [1:0]         list_tail  [3];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      logic push;
      push = remote_issue && remote_first[(CORE + 1 + i) % CORES];

      if (!rst_n) begin
        list_valid[i] <= '0;
        list_head[i]  <= '0;
        list_tail[i]  <= '0;
      end
      else begin
        if (push) begin
          list_valid[i][list_tail[i]] <= 1'b1;
          list_tail[i]                <= list_tail[i] + 2'd1;
        end
        if (rc_credit_q[i]) begin
          list_valid[i][list_head[i]] <= 1'b0;
          list_head[i]                <= list_head[i] + 2'd1;
        end
      end

      // The tail entry is free, so it takes the verdict's fields every cycle
      if (!list_valid[i][list_tail[i]]) begin
        list_set[i][list_tail[i]] <= v_set;
        list_way[i][list_tail[i]] <= remote_way_sel;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int e = 0; e < RC_FIFO; e++) begin
        remote_valid[i * RC_FIFO + e]                  = list_valid[i][e];
        remote_set[(i * RC_FIFO + e) * SET_W +: SET_W] = list_set[i][e];
        remote_way[(i * RC_FIFO + e) * WAY_W +: WAY_W] = list_way[i][e];
      end
    end
  end

  // ==========================================================================
  // Store acknowledgements
  // ==========================================================================
  logic [ID_W-1:0]    stack_fifo_id      [8];
  logic [SECTORS-1:0] stack_fifo_sectors [8];
  logic [3:0]         stack_head;
  logic [3:0]         stack_tail;
  logic [3:0]         stores_after_take;

  assign stores_after_take = stores_open - 4'(stack_take);

  assign stack_ready = stack_head != stack_tail;

  always_ff @(posedge clk) begin
    if (stack_valid) begin
      stack_fifo_id[stack_tail[2:0]]      <= stack_id;
      stack_fifo_sectors[stack_tail[2:0]] <= stack_sectors;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stack_head  <= '0;
      stack_tail  <= '0;
      stores_open <= '0;
    end
    else begin
      stack_head  <= stack_head + 4'(stack_take);
      stack_tail  <= stack_tail + 4'(stack_valid);
      if (accept && do_store) begin
        stores_open <= stores_after_take + 4'd1;
      end
      else begin
        stores_open <= stores_after_take;
      end
    end
  end

  // ==========================================================================
  // RSLOT delay line
  // ==========================================================================
  // The RSLOT enters the stream three edges after the verdict, so that it
  // reaches the partition's return stage in the cycle the remote line lands
  // in the fill slot, after the crossbar's lane register. With two banks the
  // owner's remote read takes two bank cycles and its line lands one edge
  // later, and so does the RSLOT.
  localparam int RSLOT_DELAY = (BANKS == 2) ? 4 : 3;

  logic               rslot_q         [RSLOT_DELAY];
  logic [SLOT_W-1:0]  rslot_q_slot    [RSLOT_DELAY];
  logic [SECTORS-1:0] rslot_q_sectors [RSLOT_DELAY];
  logic [ID_W-1:0]    rslot_q_id      [RSLOT_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < RSLOT_DELAY; i++) begin
        rslot_q[i] <= 1'b0;
      end
    end
    else begin
      rslot_q[0] <= remote_issue;
      for (int i = 1; i < RSLOT_DELAY; i++) begin
        rslot_q[i] <= rslot_q[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    rslot_q_slot[0]    <= free_slot;
    rslot_q_sectors[0] <= v_sectors;
    rslot_q_id[0]      <= v_id;
    for (int i = 1; i < RSLOT_DELAY; i++) begin
      rslot_q_slot[i]    <= rslot_q_slot[i - 1];
      rslot_q_sectors[i] <= rslot_q_sectors[i - 1];
      rslot_q_id[i]      <= rslot_q_id[i - 1];
    end
  end

  assign rslot_due   = rslot_q[RSLOT_DELAY - 1];
  assign rslot_valid = rslot_due;
  assign rslot_slot  = rslot_q_slot[RSLOT_DELAY - 1];

  // ==========================================================================
  // Command stream register
  // ==========================================================================
  // RSLOT goes first, then a fill or return, a store acknowledgement and
  // last the verdict's own command.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lc_valid <= 1'b0;
    end
    else begin
      lc_valid <= rslot_due || fill_take || stack_take || cmd_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (rslot_due) begin
      lc_op      <= OP_RSLOT;
      lc_set     <= '0;
      lc_way     <= '0;
      lc_sectors <= rslot_q_sectors[RSLOT_DELAY - 1];
      lc_id      <= rslot_q_id[RSLOT_DELAY - 1];
      lc_slot    <= rslot_q_slot[RSLOT_DELAY - 1];
    end
    else if (fill_valid) begin
      lc_op      <= fill_op;
      lc_set     <= fill_set;
      lc_way     <= fill_way;
      lc_sectors <= fill_sectors;
      lc_id      <= fill_id;
      lc_slot    <= fill_slot;
    end
    else if (stack_ready) begin
      lc_op      <= OP_STACK;
      lc_set     <= '0;
      lc_way     <= '0;
      lc_sectors <= stack_fifo_sectors[stack_head[2:0]];
      lc_id      <= stack_fifo_id[stack_head[2:0]];
      lc_slot    <= '0;
    end
    else begin
      if (do_read) begin
        lc_op <= OP_READ;
      end
      else if (store_local) begin
        lc_op <= OP_STORE;
      end
      else begin
        lc_op <= OP_SPOP;
      end
      lc_set     <= v_set;
      lc_way     <= own_way;
      lc_sectors <= v_sectors;
      lc_id      <= v_id;
      lc_slot    <= '0;
    end
  end

  // ==========================================================================
  // Remote command registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (!rst_n) begin
        rc_valid[i] <= 1'b0;
      end
      else begin
        rc_valid[i] <= remote_issue && remote_first[(CORE + 1 + i) % CORES];
      end
      rc_set[i * SET_W +: SET_W]         <= v_set;
      rc_way[i * WAY_W +: WAY_W]         <= remote_way_sel;
      rc_sectors[i * SECTORS +: SECTORS] <= v_sectors;
      rc_slot[i * SLOT_W +: SLOT_W]      <= free_slot;
    end
  end

  // ==========================================================================
  // Fill slot allocation and miss queue push
  // ==========================================================================
  logic [1:0] store_sector;

  always_comb begin
    store_sector = '0;
    for (int s = SECTORS - 1; s >= 0; s--) begin
      if (v_sectors[s]) begin
        store_sector = 2'(s);
      end
    end
  end

  assign alloc_valid   = accept && needs_slot;
  assign alloc_slot    = free_slot;
  assign alloc_tag     = v_tag;
  assign alloc_set     = v_set;
  assign alloc_sectors = v_sectors;
  assign alloc_id      = v_id;
  assign alloc_remote  = do_remote;
  assign alloc_sector  = do_sector;
  assign alloc_way     = own_way;

  assign mq_push         = accept && (do_store || do_sector || do_miss);
  assign mq_push_write   = do_store;
  assign mq_push_addr    = do_store ? {v_tag, v_set, store_sector} : {v_tag, v_set, 2'b00};
  assign mq_push_sectors = v_sectors;
  assign mq_push_tag     = do_store ? {2'(CORE), 3'b100} : {2'(CORE), 1'b0, free_slot};
  assign mq_push_id      = v_id;

  // ==========================================================================
  // Store, touch and reservation events
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid   <= 1'b0;
      touch_valid   <= 1'b0;
      reserve_valid <= 1'b0;
    end
    else begin
      store_valid   <= accept && do_store;
      touch_valid   <= accept && (do_read || (do_store && store_local));
      reserve_valid <= accept && do_sector;
    end
  end

  always_ff @(posedge clk) begin
    store_set   <= v_set;
    store_tag   <= v_tag;
    store_mask  <= hit & ~(BITS'(4'hF) << (WAYS * CORE));
    touch_set   <= v_set;
    touch_way   <= own_way;
    reserve_set <= v_set;
    reserve_way <= own_way;
  end

endmodule
