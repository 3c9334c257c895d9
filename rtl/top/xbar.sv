// ============================================================================
// xbar.sv : sector lanes from owners and L2 to requesters
// ============================================================================

module xbar
  import l1d_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,

  // Remote-out heads of the four partitions
  input  logic [CORES-1:0]           p_ro_valid,
  input  logic [CORES*2-1:0]         p_ro_dest,
  input  logic [CORES*SLOT_W-1:0]    p_ro_slot,
  input  logic [CORES*SECTORS-1:0]   p_ro_sectors,
  input  logic [CORES*LINE_BITS-1:0] p_ro_data,
  output logic [CORES-1:0]           p_ro_taken,

  // L2 response buffer head
  input  logic                       l2b_valid,
  input  logic [1:0]                 l2b_core,
  input  logic [SLOT_W-1:0]          l2b_slot,
  input  logic [1:0]                 l2b_sector,
  input  logic [SECTOR_BITS-1:0]     l2b_data,
  output logic                       l2b_taken,

  // Lanes into the requesters' fill stages
  output logic [CORES*SECTORS-1:0]   p_ri_valid,
  output logic [CORES*SLOT_W-1:0]    p_ri_slot,
  output logic [CORES*LINE_BITS-1:0] p_ri_data,

  // Arrivals, registered: the sectors written into a fill slot at the previous edge
  output logic [CORES-1:0]           arrive_valid,
  output logic [CORES*SLOT_W-1:0]    arrive_slot,
  output logic [CORES*SECTORS-1:0]   arrive_sectors
);

  // --------------------------------------------------------------------------
  // Source requests
  // --------------------------------------------------------------------------
  // Requester r has four sources: partition s for s != r, and the L2 head in
  // position r, since a partition never sends a remote line to itself.
  logic [CORES-1:0] request [CORES];
  logic [CORES-1:0] grant   [CORES];
  logic [1:0]       pointer [CORES];
  logic [CORES-1:0] taken;

  always_comb begin
    for (int r = 0; r < CORES; r++) begin
      for (int s = 0; s < CORES; s++) begin
        if (s == r) begin
          request[r][s] = l2b_valid && (l2b_core == 2'(r));
        end
        else begin
          request[r][s] = p_ro_valid[s] && (p_ro_dest[s*2 +: 2] == 2'(r)) && !taken[s];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Round-robin grant per requester
  // --------------------------------------------------------------------------
  always_comb begin
    for (int r = 0; r < CORES; r++) begin
      grant[r] = '0;
      for (int k = CORES - 1; k >= 0; k--) begin
        if (request[r][(int'(pointer[r]) + k) % CORES]) begin
          grant[r] = '0;
          grant[r][(int'(pointer[r]) + k) % CORES] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < CORES; r++) begin
      if (!rst_n) begin
        pointer[r] <= '0;
      end
      else begin
        for (int s = 0; s < CORES; s++) begin
          if (grant[r][s]) begin
            pointer[r] <= 2'(s + 1);
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Grant register
  // --------------------------------------------------------------------------
  // A line crosses in the cycle after its grant. An owner presents a taken
  // head for one more cycle, until it sees p_ro_taken, so the registered
  // grant steers that same head onto the lanes. The L2 head leaves its
  // buffer at the grant, so the granted beat is held here for that cycle.
  logic [CORES-1:0]       grant_q [CORES];
  logic                   l2_beat_clock;
  logic [SLOT_W-1:0]      l2_beat_slot;
  logic [1:0]             l2_beat_sector;
  logic [SECTOR_BITS-1:0] l2_beat_data;

  always_ff @(posedge clk) begin
    for (int r = 0; r < CORES; r++) begin
      if (!rst_n) begin
        grant_q[r] <= '0;
      end
      else begin
        grant_q[r] <= grant[r];
      end
    end
  end

  clock_gate u_l2_beat_gate (
    .clk_in      (clk),
    .enable      (l2b_taken),
    .test_enable (test_enable),
    .clk_out     (l2_beat_clock)
  );

  always_ff @(posedge l2_beat_clock) begin
    l2_beat_slot   <= l2b_slot;
    l2_beat_sector <= l2b_sector;
    l2_beat_data   <= l2b_data;
  end

  // --------------------------------------------------------------------------
  // Lane multiplexers
  // --------------------------------------------------------------------------
  logic [SECTORS-1:0]   l2_beat_lanes;
  logic [LINE_BITS-1:0] l2_beat_line;

  assign l2_beat_lanes = SECTORS'(1) << l2_beat_sector;
  assign l2_beat_line  = {SECTORS{l2_beat_data}};

  always_comb begin
    for (int r = 0; r < CORES; r++) begin
      p_ri_valid[r*SECTORS +: SECTORS]    = '0;
      p_ri_slot[r*SLOT_W +: SLOT_W]       = '0;
      p_ri_data[r*LINE_BITS +: LINE_BITS] = '0;
      for (int s = 0; s < CORES; s++) begin
        if (s == r) begin
          p_ri_valid[r*SECTORS +: SECTORS]    |= {SECTORS{grant_q[r][s]}} & l2_beat_lanes;
          p_ri_slot[r*SLOT_W +: SLOT_W]       |= {SLOT_W{grant_q[r][s]}} & l2_beat_slot;
          p_ri_data[r*LINE_BITS +: LINE_BITS] |= {LINE_BITS{grant_q[r][s]}} & l2_beat_line;
        end
        else begin
          p_ri_valid[r*SECTORS +: SECTORS]    |= {SECTORS{grant_q[r][s]}} & p_ro_sectors[s*SECTORS +: SECTORS];
          p_ri_slot[r*SLOT_W +: SLOT_W]       |= {SLOT_W{grant_q[r][s]}} & p_ro_slot[s*SLOT_W +: SLOT_W];
          p_ri_data[r*LINE_BITS +: LINE_BITS] |= {LINE_BITS{grant_q[r][s]}} & p_ro_data[s*LINE_BITS +: LINE_BITS];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Taken flags
  // --------------------------------------------------------------------------
  // An owner keeps presenting a taken head for one more cycle, until it sees
  // p_ro_taken; the registered flag masks that repeat.
  logic [CORES-1:0] owner_granted;

  always_comb begin
    owner_granted = '0;
    l2b_taken     = 1'b0;
    for (int r = 0; r < CORES; r++) begin
      for (int s = 0; s < CORES; s++) begin
        if (s == r) begin
          l2b_taken = l2b_taken | grant[r][s];
        end
        else begin
          owner_granted[s] = owner_granted[s] | grant[r][s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= '0;
    end
    else begin
      taken <= owner_granted;
    end
  end

  assign p_ro_taken = taken;

  // --------------------------------------------------------------------------
  // Arrivals toward fill control
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid   <= '0;
      arrive_slot    <= '0;
      arrive_sectors <= '0;
    end
    else begin
      for (int r = 0; r < CORES; r++) begin
        arrive_valid[r]                      <= |grant_q[r];
        arrive_slot[r*SLOT_W +: SLOT_W]      <= p_ri_slot[r*SLOT_W +: SLOT_W];
        arrive_sectors[r*SECTORS +: SECTORS] <= p_ri_valid[r*SECTORS +: SECTORS];
      end
    end
  end

endmodule
