// ============================================================================
// l2_link.sv : L2 request arbitration, credits and response buffer
// ============================================================================

module l2_link
  import l1d_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  // Low at once with rst_n, from the link's own reset synchronizer
  input  logic                         link_rst_n,

  // Miss queue heads, core K in bits [K*W +: W]
  input  logic [CORES-1:0]             mq_valid,
  input  logic [CORES-1:0]             mq_write,
  input  logic [CORES*35-1:0]          mq_addr,
  input  logic [CORES*SECTORS-1:0]     mq_sectors,
  input  logic [CORES*5-1:0]           mq_tag,
  input  logic [CORES*SECTOR_BITS-1:0] mq_wdata,
  input  logic [CORES*STRB_W-1:0]      mq_wstrb,
  input  logic [CORES*ID_W-1:0]        mq_id,
  input  logic [CORES*8-1:0]           mq_seq,
  output logic [CORES-1:0]             mq_pop,

  // Store acknowledgements, in the cycle the store is on l2_req_*
  output logic [CORES-1:0]             stack_valid,
  output logic [CORES*ID_W-1:0]        stack_id,
  output logic [CORES*SECTORS-1:0]     stack_sectors,

  // Link state toward dispatch
  output logic                         link_ready,

  // Response buffer head toward the crossbar
  output logic                         l2b_valid,
  output logic [1:0]                   l2b_core,
  output logic [SLOT_W-1:0]            l2b_slot,
  output logic [1:0]                   l2b_sector,
  output logic [SECTOR_BITS-1:0]       l2b_data,
  input  logic                         l2b_taken,

  // L2 request channel
  output logic                         l2_req_valid,
  output logic                         l2_req_write,
  output logic [34:0]                  l2_req_addr,
  output logic [SECTORS-1:0]           l2_req_sectors,
  output logic [4:0]                   l2_req_tag,
  output logic [SECTOR_BITS-1:0]       l2_req_wdata,
  output logic [STRB_W-1:0]            l2_req_wstrb,
  input  logic                         l2_req_credit,

  // L2 response channel
  input  logic                         l2_rsp_valid,
  // Bit 2 of a response tag is always 0, since writes get no response
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]                   l2_rsp_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]                   l2_rsp_sector,
  input  logic [SECTOR_BITS-1:0]       l2_rsp_data,
  output logic                         l2_rsp_credit,

  output logic                         l2_link_reset
);

  localparam int ENTRY_W = 2 + SLOT_W + 2 + SECTOR_BITS;

  // ==========================================================================
  // Link reset
  // ==========================================================================
  // The registers take the synchronized reset at the first clk edge after
  // rst_n falls, so the link reset, the request valid and the response
  // credit are gated with the link's own synchronizer, whose output falls as
  // soon as rst_n does: L2 sees the link in reset, and no transfer, at every
  // edge at which rst_n is low.
  logic link_reset;
  logic buffer_empty;
  logic response_valid;
  logic request_valid;
  logic response_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_reset <= 1'b1;
    end
    else if (buffer_empty && !response_valid) begin
      link_reset <= 1'b0;
    end
  end

  assign l2_link_reset = link_reset || !link_rst_n;
  assign l2_req_valid  = request_valid && link_rst_n;
  assign l2_rsp_credit = response_credit && link_rst_n;
  assign link_ready    = !link_reset;

  // ==========================================================================
  // Request path
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Request credits
  // --------------------------------------------------------------------------
  logic       credit_in;
  logic [3:0] request_credits;
  logic       send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end
    else begin
      credit_in <= l2_req_credit && !link_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_credits <= '0;
    end
    else if (credit_in && !send) begin
      request_credits <= request_credits + 4'd1;
    end
    else if (!credit_in && send) begin
      request_credits <= request_credits - 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Oldest head first
  // --------------------------------------------------------------------------
  // Stamps wrap, so age is the sign of the 8-bit difference. Equal stamps were
  // dispatched in one cycle and go in core order.
  logic [CORES-1:0] beats [CORES];
  logic [CORES-1:0] select;

  always_comb begin
    for (int i = 0; i < CORES; i++) begin
      for (int j = 0; j < CORES; j++) begin
        beats[i][j] = 1'b1;
      end
    end
    for (int i = 0; i < CORES; i++) begin
      for (int j = i + 1; j < CORES; j++) begin
        logic [7:0] difference;
        difference  = mq_seq[i*8 +: 8] - mq_seq[j*8 +: 8];
        beats[i][j] = difference[7] || (difference == 8'd0);
        beats[j][i] = !beats[i][j];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < CORES; i++) begin
      select[i] = mq_valid[i];
      for (int j = 0; j < CORES; j++) begin
        if (j != i) begin
          select[i] = select[i] && (!mq_valid[j] || beats[i][j]);
        end
      end
    end
  end

  assign send   = (|mq_valid) && (request_credits != 4'd0);
  assign mq_pop = select & {CORES{send}};

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------
  logic                   chosen_write;
  logic [34:0]            chosen_addr;
  logic [SECTORS-1:0]     chosen_sectors;
  logic [4:0]             chosen_tag;
  logic [SECTOR_BITS-1:0] chosen_wdata;
  logic [STRB_W-1:0]      chosen_wstrb;
  logic [ID_W-1:0]        chosen_id;

  always_comb begin
    chosen_write   = 1'b0;
    chosen_addr    = '0;
    chosen_sectors = '0;
    chosen_tag     = '0;
    chosen_wdata   = '0;
    chosen_wstrb   = '0;
    chosen_id      = '0;
    for (int k = 0; k < CORES; k++) begin
      chosen_write   |= select[k] & mq_write[k];
      chosen_addr    |= {35{select[k]}} & mq_addr[k*35 +: 35];
      chosen_sectors |= {SECTORS{select[k]}} & mq_sectors[k*SECTORS +: SECTORS];
      chosen_tag     |= {5{select[k]}} & mq_tag[k*5 +: 5];
      chosen_wdata   |= {SECTOR_BITS{select[k]}} & mq_wdata[k*SECTOR_BITS +: SECTOR_BITS];
      chosen_wstrb   |= {STRB_W{select[k]}} & mq_wstrb[k*STRB_W +: STRB_W];
      chosen_id      |= {ID_W{select[k]}} & mq_id[k*ID_W +: ID_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid  <= 1'b0;
      l2_req_write   <= 1'b0;
      l2_req_sectors <= '0;
      l2_req_tag     <= '0;
      stack_valid    <= '0;
    end
    else begin
      request_valid <= send;
      stack_valid   <= mq_pop & mq_write;
      if (send) begin
        l2_req_write   <= chosen_write;
        l2_req_sectors <= chosen_sectors;
        l2_req_tag     <= chosen_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      l2_req_addr    <= chosen_addr;
      l2_req_wdata   <= chosen_wdata;
      l2_req_wstrb   <= chosen_wstrb;
      stack_id       <= {CORES{chosen_id}};
      stack_sectors  <= {CORES{chosen_sectors}};
    end
  end

  // ==========================================================================
  // Response path
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic [ENTRY_W-1:0] response_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end
    else begin
      response_valid <= l2_rsp_valid && !link_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (l2_rsp_valid) begin
      response_entry <= {l2_rsp_tag[4:3], l2_rsp_tag[1:0], l2_rsp_sector, l2_rsp_data};
    end
  end

  // --------------------------------------------------------------------------
  // Response buffer
  // --------------------------------------------------------------------------
  // Entries shift toward entry 0, so the head leaves straight from a flop.
  // The credits bound the beats in flight, so a write always finds room.
  logic [ENTRY_W-1:0]    entry [L2_RSP_BUF];
  logic [L2_RSP_BUF-1:0] entry_valid;
  logic                  pop;

  assign pop          = l2b_taken;
  assign buffer_empty = !entry_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end
    else begin
      for (int e = 0; e < L2_RSP_BUF; e++) begin
        logic next_valid;
        logic previous_valid;
        next_valid     = (e == L2_RSP_BUF - 1) ? 1'b0 : entry_valid[(e + 1) % L2_RSP_BUF];
        previous_valid = (e == 0) ? 1'b1 : entry_valid[(e + L2_RSP_BUF - 1) % L2_RSP_BUF];
        if (pop) begin
          entry_valid[e] <= next_valid || (response_valid && entry_valid[e]);
        end
        else begin
          entry_valid[e] <= entry_valid[e] || (response_valid && previous_valid);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < L2_RSP_BUF; e++) begin
      logic next_valid;
      logic previous_valid;
      next_valid     = (e == L2_RSP_BUF - 1) ? 1'b0 : entry_valid[(e + 1) % L2_RSP_BUF];
      previous_valid = (e == 0) ? 1'b1 : entry_valid[(e + L2_RSP_BUF - 1) % L2_RSP_BUF];
      if (pop) begin
        if (next_valid) begin
          entry[e] <= entry[(e + 1) % L2_RSP_BUF];
        end
        else if (response_valid && entry_valid[e]) begin
          entry[e] <= response_entry;
        end
      end
      else if (response_valid && previous_valid && !entry_valid[e]) begin
        entry[e] <= response_entry;
      end
    end
  end

  assign l2b_valid  = entry_valid[0];
  assign l2b_core   = entry[0][ENTRY_W-1 -: 2];
  assign l2b_slot   = entry[0][ENTRY_W-3 -: SLOT_W];
  assign l2b_sector = entry[0][SECTOR_BITS +: 2];
  assign l2b_data   = entry[0][SECTOR_BITS-1:0];

  // --------------------------------------------------------------------------
  // Response credits
  // --------------------------------------------------------------------------
  // The buffer's credits are owed from reset and handed out one a cycle once
  // the link reset falls; every pop owes one more.
  logic [2:0] credits_owed;
  logic       give_credit;

  assign give_credit = !link_reset && (credits_owed != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= 3'(L2_RSP_BUF);
    end
    else if (pop && !give_credit) begin
      credits_owed <= credits_owed + 3'd1;
    end
    else if (!pop && give_credit) begin
      credits_owed <= credits_owed - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_credit <= 1'b0;
    end
    else begin
      response_credit <= give_credit;
    end
  end

endmodule
