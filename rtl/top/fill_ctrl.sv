// ============================================================================
// fill_ctrl.sv : fill slots, victim choice and configuration changes
// ============================================================================

module fill_ctrl
  import l1d_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Allocation at the verdicts
  input  logic [CORES-1:0]                      alloc_valid,
  input  logic [CORES*SLOT_W-1:0]               alloc_slot,
  input  logic [CORES*TAG_W-1:0]                alloc_tag,
  input  logic [CORES*SET_W-1:0]                alloc_set,
  input  logic [CORES*SECTORS-1:0]              alloc_sectors,
  input  logic [CORES*ID_W-1:0]                 alloc_id,
  input  logic [CORES-1:0]                      alloc_remote,
  input  logic [CORES-1:0]                      alloc_sector,
  input  logic [CORES*WAY_W-1:0]                alloc_way,

  // Slot state toward dispatch
  output logic [CORES*FILL_SLOTS-1:0]           slot_busy,
  output logic [CORES*FILL_SLOTS-1:0]           slot_live,
  output logic [CORES*FILL_SLOTS*TAG_W-1:0]     slot_tag,
  output logic [CORES*FILL_SLOTS*SET_W-1:0]     slot_set,

  // RSLOT issued, arrivals and releases
  input  logic [CORES-1:0]                      rslot_valid,
  input  logic [CORES*SLOT_W-1:0]               rslot_slot,
  input  logic [CORES-1:0]                      arrive_valid,
  input  logic [CORES*SLOT_W-1:0]               arrive_slot,
  input  logic [CORES*SECTORS-1:0]              arrive_sectors,
  input  logic [CORES-1:0]                      release_valid,
  input  logic [CORES*SLOT_W-1:0]               release_slot,

  // Accepted stores (R4) and local hits
  input  logic [CORES-1:0]                      store_valid,
  input  logic [CORES*TAG_W-1:0]                store_tag,
  input  logic [CORES*SET_W-1:0]                store_set,
  input  logic [CORES-1:0]                      touch_valid,
  input  logic [CORES*SET_W-1:0]                touch_set,
  input  logic [CORES*WAY_W-1:0]                touch_way,

  // Remote reads not yet granted, per owner core, and those sent this cycle
  input  logic [CORES*3*RC_FIFO-1:0]            remote_valid,
  input  logic [CORES*3*RC_FIFO*SET_W-1:0]      remote_set,
  input  logic [CORES*3*RC_FIFO*WAY_W-1:0]      remote_way,
  input  logic [CORES*RC_GROUPS-1:0]            remote_new_valid,
  input  logic [CORES*RC_GROUPS*SET_W-1:0]      remote_new_set,
  input  logic [CORES*RC_GROUPS*WAY_W-1:0]      remote_new_way,

  // Sector fill reservations made at the last edge
  input  logic [CORES-1:0]                      reserve_valid,
  input  logic [CORES*SET_W-1:0]                reserve_set,
  input  logic [CORES*WAY_W-1:0]                reserve_way,

  // Line valid read and victim clear
  output logic [1:0]                            lv_core,
  output logic [SET_W-1:0]                      lv_set,
  input  logic [WAYS-1:0]                       lv_valid,
  output logic                                  victim_valid,
  output logic [1:0]                            victim_core,
  output logic [SET_W-1:0]                      victim_set,
  output logic [WAY_W-1:0]                      victim_way,

  // Installs
  output logic                                  install_push,
  output logic [1:0]                            install_core,
  output logic [SLOT_W-1:0]                     install_slot,
  output logic [SET_W-1:0]                      install_set,
  output logic [WAY_W-1:0]                      install_way,
  output logic [TAG_W-1:0]                      install_tag,
  output logic [SECTORS-1:0]                    install_sectors,
  output logic                                  install_merge,
  input  logic                                  install_ready,
  input  logic                                  done_valid,
  input  logic [1:0]                            done_core,
  input  logic [SLOT_W-1:0]                     done_slot,

  // FILL and RETURN commands into the cores' streams
  output logic [CORES-1:0]                      fill_valid,
  output logic [2:0]                            fill_op,
  output logic [SET_W-1:0]                      fill_set,
  output logic [WAY_W-1:0]                      fill_way,
  output logic [SECTORS-1:0]                    fill_sectors,
  output logic [ID_W-1:0]                       fill_id,
  output logic [SLOT_W-1:0]                     fill_slot,
  input  logic [CORES-1:0]                      fill_take,

  // Install check for lookups in their compare stage (R2)
  input  logic [CORES*SET_W-1:0]                check_set,
  output logic [CORES-1:0]                      check_hit,

  // Configuration change (R9)
  input  logic                                  cfg_update,
  input  logic [CORES*WAYS-1:0]                 cfg_way_disable,
  input  logic                                  cfg_sharing,
  output logic                                  cfg_applied,
  input  logic [CORES-1:0]                      pipe_empty,
  output logic                                  hold,
  output logic [CORES*WAYS-1:0]                 way_disable,
  output logic                                  sharing,
  output logic                                  config_clear,
  output logic [CORES*WAYS-1:0]                 config_mask
);

  localparam int SLOTS   = CORES * FILL_SLOTS;
  localparam int INDEX_W = 4;
  localparam int LIST    = 3 * RC_FIFO;

  // ==========================================================================
  // Slot table
  // ==========================================================================
  // A slot stays busy until the partition has released it and its install
  // is written, so that a reserved victim keeps its reservation.
  logic                busy     [SLOTS];
  logic                live     [SLOTS];
  logic                released [SLOTS];
  logic                decided  [SLOTS];
  logic                rslot    [SLOTS];
  logic                poison   [SLOTS];
  logic                reserved [SLOTS];
  logic                sector   [SLOTS];
  logic [WAY_W-1:0]    way      [SLOTS];
  logic [TAG_W-1:0]    tag      [SLOTS];
  logic [SET_W-1:0]    set      [SLOTS];
  logic [SECTORS-1:0]  want     [SLOTS];
  logic [SECTORS-1:0]  arrived  [SLOTS];
  logic [ID_W-1:0]     id       [SLOTS];

  logic [CORES-1:0]        release_q;
  logic [CORES*SLOT_W-1:0] release_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_q <= '0;
    end
    else begin
      release_q <= release_valid;
    end
    release_slot_q <= release_slot;
  end

  // Pipeline state used by the table
  logic               pick_valid;
  logic [INDEX_W-1:0] pick_index;
  logic [SLOTS-1:0]   pick_onehot;
  logic               act_valid;
  logic               act_load;
  logic               act_take;
  logic               act_fill;
  logic               act_new;
  logic               act_clear;
  logic [INDEX_W-1:0] act_index;
  logic [1:0]         act_core;
  logic [SET_W-1:0]   act_set;
  logic [WAY_W-1:0]   act_way;
  logic [INDEX_W-1:0] choose_index;
  logic               choose_fill;
  logic               choose_clear;
  logic [WAY_W-1:0]   choose_way;

  // Poison by accepted stores (R4)
  logic [SLOTS-1:0] poison_hit;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      poison_hit[s] = 1'b0;
      for (int k = 0; k < CORES; k++) begin
        poison_hit[s] = poison_hit[s]
                     || (store_valid[k]
                         && store_tag[k * TAG_W +: TAG_W] == tag[s]
                         && store_set[k * SET_W +: SET_W] == set[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      logic       alloc;
      logic       done;
      int         core;
      logic [1:0] local_slot;

      core       = s / FILL_SLOTS;
      local_slot = 2'(s % FILL_SLOTS);
      alloc      = alloc_valid[core]
                && alloc_slot[core * SLOT_W +: SLOT_W] == local_slot;
      done       = done_valid && done_core == 2'(core) && done_slot == local_slot;

      if (!rst_n) begin
        busy[s]     <= 1'b0;
        live[s]     <= 1'b0;
        released[s] <= 1'b0;
        decided[s]  <= 1'b0;
        rslot[s]    <= 1'b0;
        poison[s]   <= 1'b0;
        reserved[s] <= 1'b0;
        arrived[s]  <= '0;
      end
      else if (alloc) begin
        busy[s]     <= 1'b1;
        live[s]     <= 1'b1;
        released[s] <= 1'b0;
        decided[s]  <= 1'b0;
        rslot[s]    <= !alloc_remote[core];
        poison[s]   <= 1'b0;
        reserved[s] <= alloc_sector[core];
        arrived[s]  <= '0;
      end
      else begin
        if (busy[s] && released[s] && !live[s]) begin
          busy[s] <= 1'b0;
        end

        if (release_q[core] && release_slot_q[core * SLOT_W +: SLOT_W] == local_slot) begin
          released[s] <= 1'b1;
        end

        if (pick_valid && pick_onehot[s]) begin
          decided[s] <= 1'b1;
        end

        if (rslot_valid[core] && rslot_slot[core * SLOT_W +: SLOT_W] == local_slot) begin
          rslot[s] <= 1'b1;
        end

        if (busy[s] && poison_hit[s]) begin
          poison[s] <= 1'b1;
        end

        if (arrive_valid[core] && arrive_slot[core * SLOT_W +: SLOT_W] == local_slot) begin
          arrived[s] <= arrived[s] | arrive_sectors[core * SECTORS +: SECTORS];
        end

        if (act_new && act_clear && act_index == INDEX_W'(s)) begin
          reserved[s] <= 1'b1;
        end

        if ((act_take && !act_fill && act_index == INDEX_W'(s)) || done) begin
          live[s]     <= 1'b0;
          reserved[s] <= 1'b0;
        end
      end
    end
  end

  // Fields of a free slot follow its core's verdict stage every cycle, so
  // the late allocation only sets the flags. The victim way is written in
  // the first act cycle.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      int core;
      core = s / FILL_SLOTS;

      if (!busy[s]) begin
        sector[s] <= alloc_sector[core];
        way[s]    <= alloc_way[core * WAY_W +: WAY_W];
        tag[s]    <= alloc_tag[core * TAG_W +: TAG_W];
        set[s]    <= alloc_set[core * SET_W +: SET_W];
        want[s]   <= alloc_sectors[core * SECTORS +: SECTORS];
        id[s]     <= alloc_id[core * ID_W +: ID_W];
      end
      else if (act_new && act_clear && act_index == INDEX_W'(s)) begin
        way[s] <= act_way;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_busy[s]                 = busy[s];
      slot_live[s]                 = live[s];
      slot_tag[s * TAG_W +: TAG_W] = tag[s];
      slot_set[s * SET_W +: SET_W] = set[s];
    end
  end

  // ==========================================================================
  // Pick one complete slot, round robin over the cluster
  // ==========================================================================
  // Completion is registered first, and a slot picked in the meantime is
  // masked by its decided flag.
  logic [SLOTS-1:0]   complete;
  logic [SLOTS-1:0]   complete_q;
  logic [SLOTS-1:0]   candidate;
  logic [SLOTS-1:0]   upper;
  logic [INDEX_W-1:0] pointer;
  logic               s0_valid;
  logic               s0_free;
  logic               s1_valid;
  logic               s1_advance;
  logic               s1_free;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      complete[s]  = busy[s] && !decided[s] && rslot[s] && (arrived[s] == want[s]);
      candidate[s] = complete_q[s] && !decided[s];
      upper[s]     = candidate[s] && (INDEX_W'(s) >= pointer);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_q <= '0;
    end
    else begin
      complete_q <= complete;
    end
  end

  // Lowest candidate at or above the pointer, else the lowest of all
  always_comb begin
    logic [SLOTS-1:0] source;

    source      = (upper != '0) ? upper : candidate;
    pick_index  = '0;
    for (int s = 0; s < SLOTS; s++) begin
      pick_onehot[s] = source[s] && ((source & SLOTS'((1 << s) - 1)) == '0);
      pick_index     = pick_index | (INDEX_W'(s) & {INDEX_W{pick_onehot[s]}});
    end
    pick_valid = (candidate != '0) && s0_free;
  end

  // ==========================================================================
  // Stage 0, the picked slot's set
  // ==========================================================================
  logic [SLOTS-1:0]   s0_onehot;
  logic [INDEX_W-1:0] s0_index;
  logic [SET_W-1:0]   s0_set;

  assign s0_free = !s0_valid || s1_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      pointer  <= '0;
    end
    else begin
      if (s0_free) begin
        s0_valid <= pick_valid;
      end
      if (pick_valid) begin
        pointer <= pick_index + INDEX_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      s0_onehot <= pick_onehot;
      s0_index  <= pick_index;
    end
  end

  always_comb begin
    s0_set = '0;
    for (int s = 0; s < SLOTS; s++) begin
      s0_set = s0_set | (set[s] & {SET_W{s0_onehot[s]}});
    end
  end

  // ==========================================================================
  // Stage 1, line valids, replacement state and exclusions
  // ==========================================================================
  // Each stage copies the slot fields it needs, so that no stage starts
  // with a sixteen-way multiplexer.
  logic [INDEX_W-1:0] s1_index;
  logic [SET_W-1:0]   s1_set;
  logic [2:0]         plru [CORES][SETS];

  logic               s2_valid;
  logic               s2_ready;
  logic               s2_advance;
  logic               s2_free;
  logic [INDEX_W-1:0] s2_index;
  logic [SET_W-1:0]   s2_set;
  logic [TAG_W-1:0]   s2_tag;
  logic [WAY_W-1:0]   s2_way;
  logic               s2_sector;
  logic               s2_poison;
  logic [WAYS-1:0]    s2_lv;
  logic [2:0]         s2_plru;
  logic [WAYS-1:0]    s2_excluded;

  assign s1_free    = !s1_valid || s1_advance;
  assign s1_advance = s1_valid && s2_free;
  assign lv_core    = s1_index[3:2];
  assign lv_set     = s1_set;

  // Ways reserved by another fill or read by another core, from the tables.
  // Every core's mask is formed and the fill's core selects at the end.
  logic [WAYS-1:0] core_excluded [CORES];
  logic [WAYS-1:0] s1_excluded;

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      core_excluded[c] = '0;

      for (int t = 0; t < FILL_SLOTS; t++) begin
        logic [INDEX_W-1:0] index;
        logic               hit;
        index            = INDEX_W'(c * FILL_SLOTS + t);
        hit              = busy[index] && reserved[index] && set[index] == s1_set;
        core_excluded[c] = core_excluded[c] | ({WAYS{hit}} & (WAYS'(1) << way[index]));
      end

      for (int e = 0; e < LIST; e++) begin
        int n;
        logic hit;
        n                = c * LIST + e;
        hit              = remote_valid[n] && remote_set[n * SET_W +: SET_W] == s1_set;
        core_excluded[c] = core_excluded[c] | ({WAYS{hit}} & (WAYS'(1) << remote_way[n * WAY_W +: WAY_W]));
      end
    end
  end

  assign s1_excluded = core_excluded[s1_index[3:2]];

  always_ff @(posedge clk) begin
    if (s0_valid && s1_free) begin
      s1_index <= s0_index;
      s1_set   <= s0_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s2_ready <= 1'b0;
    end
    else begin
      if (s1_free) begin
        s1_valid <= s0_valid;
      end
      if (s2_free) begin
        s2_valid <= s1_valid;
      end
      s2_ready <= s2_valid && !s2_advance;
    end
  end

  // ==========================================================================
  // Stage 2, victim choice
  // ==========================================================================
  // Victim choice skips disabled ways, ways reserved by another fill (until
  // its install is written) and ways with a remote read not yet granted
  // (R6). An invalid way goes first, then the pseudo-LRU way.
  //
  // The tables were read in stage 1. What they gained since comes from the
  // verdicts of the last stage-1 cycle (later lookups of this set replay,
  // R2) and from the fill in act. Stage 2 takes at least two cycles. The
  // first collects those into the registered mask, and the choice then
  // adds only the fill in act, which may have entered act at this edge.
  logic [1:0]       s2_core;
  logic [WAYS-1:0]  disabled;
  logic [WAYS-1:0]  recent;
  logic [WAYS-1:0]  act_excluded;
  logic [WAYS-1:0]  excluded;
  logic [WAYS-1:0]  eligible;
  logic [WAYS-1:0]  empty;
  logic [WAY_W-1:0] plru_way;
  logic [WAY_W-1:0] first_empty;
  logic [WAY_W-1:0] first_eligible;

  assign s2_core  = s2_index[3:2];
  assign disabled = way_disable[s2_core * WAYS +: WAYS];

  logic [WAYS-1:0] core_recent [CORES];

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      core_recent[c] = '0;

      for (int g = 0; g < RC_GROUPS; g++) begin
        int n;
        logic hit;
        n              = c * RC_GROUPS + g;
        hit            = remote_new_valid[n] && remote_new_set[n * SET_W +: SET_W] == s2_set;
        core_recent[c] = core_recent[c] | ({WAYS{hit}} & (WAYS'(1) << remote_new_way[n * WAY_W +: WAY_W]));
      end

      if (reserve_valid[c] && reserve_set[c * SET_W +: SET_W] == s2_set) begin
        core_recent[c] = core_recent[c] | (WAYS'(1) << reserve_way[c * WAY_W +: WAY_W]);
      end

      if (act_valid && act_clear && act_core == 2'(c) && act_set == s2_set) begin
        core_recent[c] = core_recent[c] | (WAYS'(1) << act_way);
      end
    end
  end

  assign recent       = core_recent[s2_core];
  assign act_excluded = (act_valid && act_clear && act_core == s2_core && act_set == s2_set)
                      ? (WAYS'(1) << act_way) : '0;
  assign excluded     = s2_excluded | act_excluded;

  always_ff @(posedge clk) begin
    if (s1_advance) begin
      s2_index    <= s1_index;
      s2_set      <= s1_set;
      s2_tag      <= tag[s1_index];
      s2_way      <= way[s1_index];
      s2_sector   <= sector[s1_index];
      s2_poison   <= poison[s1_index];
      s2_lv       <= lv_valid;
      s2_plru     <= plru[s1_index[3:2]][s1_set];
      s2_excluded <= s1_excluded;
    end
    else begin
      s2_excluded <= s2_excluded | recent;
    end
  end

  assign eligible = ~disabled & ~excluded;
  assign empty    = eligible & ~s2_lv;
  assign plru_way = {s2_plru[0], s2_plru[0] ? s2_plru[2] : s2_plru[1]};

  always_comb begin
    first_empty    = '0;
    first_eligible = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (empty[w]) begin
        first_empty = WAY_W'(w);
      end
      if (eligible[w]) begin
        first_eligible = WAY_W'(w);
      end
    end
  end

  // A poison that lands during stage 2 is caught in act, at the cost of a
  // victim cleared for nothing.
  always_comb begin
    choose_index = s2_index;
    choose_fill  = 1'b0;
    choose_clear = 1'b0;
    choose_way   = s2_way;

    if (s2_poison) begin
      choose_fill = 1'b0;
    end
    else if (s2_sector) begin
      choose_fill = s2_lv[s2_way] && !disabled[s2_way];
    end
    else if (eligible != '0) begin
      choose_fill  = 1'b1;
      choose_clear = 1'b1;
      if (empty != '0) begin
        choose_way = first_empty;
      end
      else if (eligible[plru_way]) begin
        choose_way = plru_way;
      end
      else begin
        choose_way = first_eligible;
      end
    end
  end

  // Store accepted in this cycle to the line in stage 2
  logic s2_store_hit;

  always_comb begin
    s2_store_hit = 1'b0;
    for (int k = 0; k < CORES; k++) begin
      if (store_valid[k]
          && store_tag[k * TAG_W +: TAG_W] == s2_tag
          && store_set[k * SET_W +: SET_W] == s2_set) begin
        s2_store_hit = 1'b1;
      end
    end
  end

  assign s2_free    = !s2_valid || s2_advance;
  assign s2_advance = s2_valid && s2_ready && (!act_valid || act_take);
  assign act_load   = s2_advance;

  // ==========================================================================
  // Act, victim clear, then FILL or RETURN into the core's stream
  // ==========================================================================
  // A store accepted in the last cycle of stage 1 poisons the decision on
  // its way into act, turning the FILL into a RETURN. No later store to the
  // set reaches its verdict while the fill is in stages 1 to act (R2).
  logic [TAG_W-1:0]   act_tag;
  logic [SECTORS-1:0] act_sectors;
  logic [ID_W-1:0]    act_id;
  logic               act_merge;
  logic               act_poison;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_valid <= 1'b0;
      act_new   <= 1'b0;
    end
    else begin
      if (act_load) begin
        act_valid <= 1'b1;
      end
      else if (act_take) begin
        act_valid <= 1'b0;
      end
      act_new <= act_load;
    end
  end

  always_ff @(posedge clk) begin
    if (act_load) begin
      act_index   <= choose_index;
      act_core    <= s2_core;
      act_set     <= s2_set;
      act_way     <= choose_way;
      act_tag     <= s2_tag;
      act_sectors <= want[s2_index];
      act_id      <= id[s2_index];
      act_clear   <= choose_clear;
      act_merge   <= s2_sector;
      act_poison  <= !choose_fill || poison[s2_index] || s2_store_hit;
    end
  end

  assign act_fill = !act_poison;
  assign act_take = |fill_take;

  always_comb begin
    for (int k = 0; k < CORES; k++) begin
      fill_valid[k] = act_valid && act_core == 2'(k) && install_ready;
    end
  end

  assign fill_op      = act_fill ? OP_FILL : OP_RETURN;
  assign fill_set     = act_set;
  assign fill_way     = act_way;
  assign fill_sectors = act_sectors;
  assign fill_id      = act_id;
  assign fill_slot    = act_index[1:0];

  assign install_push    = act_take && act_fill;
  assign install_core    = act_core;
  assign install_slot    = act_index[1:0];
  assign install_set     = act_set;
  assign install_way     = act_way;
  assign install_tag     = act_tag;
  assign install_sectors = act_sectors;
  assign install_merge   = act_merge;

  assign victim_valid = act_valid && act_clear;
  assign victim_core  = act_core;
  assign victim_set   = act_set;
  assign victim_way   = act_way;

  // ==========================================================================
  // Pseudo-LRU, three bits per core and set
  // ==========================================================================
  // Bit 0 points at the half to replace, bits 1 and 2 at the way within the
  // lower and upper half. An install and a local hit of the same core in one
  // cycle touch different sets, since the hit would have replayed.
  function automatic logic [2:0] touch(input logic [2:0] bits, input logic [WAY_W-1:0] w);
    logic [2:0] result;
    result    = bits;
    result[0] = !w[1];
    if (w[1]) begin
      result[2] = !w[0];
    end
    else begin
      result[1] = !w[0];
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    for (int k = 0; k < CORES; k++) begin
      for (int s = 0; s < SETS; s++) begin
        if (!rst_n) begin
          plru[k][s] <= '0;
        end
        else if (act_new && act_clear && act_core == 2'(k) && act_set == SET_W'(s)) begin
          plru[k][s] <= touch(plru[k][s], act_way);
        end
        else if (touch_valid[k] && touch_set[k * SET_W +: SET_W] == SET_W'(s)) begin
          plru[k][s] <= touch(plru[k][s], touch_way[k * WAY_W +: WAY_W]);
        end
      end
    end
  end

  // ==========================================================================
  // Install check (R2)
  // ==========================================================================
  // A decision in stage 1, 2 or act counts as an install in progress, so no
  // lookup of that set reaches its verdict while the victim is chosen.
  always_comb begin
    for (int k = 0; k < CORES; k++) begin
      logic [SET_W-1:0] probe;
      probe        = check_set[k * SET_W +: SET_W];
      check_hit[k] = (s1_valid && s1_set == probe)
                  || (s2_valid && s2_set == probe)
                  || (act_valid && act_set == probe);
    end
  end

  // ==========================================================================
  // Configuration change (R9)
  // ==========================================================================
  // The new way mask applies to victim choice and hits at once. Lookups stop
  // until the tag pipelines are empty and no way is reserved, and then the
  // valid bits of every way whose setting changed are cleared.
  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_DRAIN,
    CFG_CLEAR
  } cfg_state_t;

  cfg_state_t       cfg_state;
  logic [SLOTS-1:0] reserved_any;
  logic             drained;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      reserved_any[s] = busy[s] && reserved[s];
    end
  end

  assign drained = (&pipe_empty) && !(|reserved_any) && !act_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_state    <= CFG_IDLE;
      hold         <= 1'b0;
      config_clear <= 1'b0;
      cfg_applied  <= 1'b0;
      way_disable  <= '0;
      sharing      <= 1'b1;
      config_mask  <= '0;
    end
    else begin
      config_clear <= 1'b0;
      cfg_applied  <= 1'b0;

      if (cfg_update) begin
        way_disable <= cfg_way_disable;
        sharing     <= cfg_sharing;
        hold        <= 1'b1;
        cfg_state   <= CFG_DRAIN;
        if (cfg_state == CFG_DRAIN) begin
          config_mask <= config_mask | (way_disable ^ cfg_way_disable);
        end
        else begin
          config_mask <= way_disable ^ cfg_way_disable;
        end
      end
      else begin
        case (cfg_state)
          CFG_DRAIN: begin
            if (drained) begin
              config_clear <= 1'b1;
              cfg_state    <= CFG_CLEAR;
            end
          end
          CFG_CLEAR: begin
            cfg_applied <= 1'b1;
            hold        <= 1'b0;
            cfg_state   <= CFG_IDLE;
          end
          default: begin
            cfg_state <= CFG_IDLE;
          end
        endcase
      end
    end
  end

endmodule
