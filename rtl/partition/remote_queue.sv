// ============================================================================
// remote_queue.sv : one remote command source FIFO and hold flag
// ============================================================================

module remote_queue
  import l1d_pkg::*;
#(
  parameter int KEYS = LC_FIFO + 2
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // Remote commands of one group
  input  logic                            rc_valid,
  input  logic [SET_W-1:0]                rc_set,
  input  logic [WAY_W-1:0]                rc_way,
  input  logic [SECTORS-1:0]              rc_sectors,
  input  logic [1:0]                      rc_dest,
  input  logic [SLOT_W-1:0]               rc_slot,
  output logic                            rc_credit,

  // Bank writes that hold a remote read of the same {set, way}
  input  logic [KEYS-1:0]                 hold_valid,
  input  logic [KEYS*(SET_W+WAY_W)-1:0]   hold_key,

  // Head
  input  logic                            grant_last,
  output logic                            head_valid,
  output logic                            head_hold,
  output logic [SET_W-1:0]                head_set,
  output logic [WAY_W-1:0]                head_way,
  output logic [SECTORS-1:0]              head_sectors,
  output logic [1:0]                      head_dest,
  output logic [SLOT_W-1:0]               head_slot
);

  // ---------------------------------------------------------------------------
  // Entry layout
  // ---------------------------------------------------------------------------
  localparam int KEY_W       = SET_W + WAY_W;
  localparam int ENTRY_W     = KEY_W + SECTORS + 2 + SLOT_W;
  localparam int SLOT_LSB    = 0;
  localparam int DEST_LSB    = SLOT_LSB + SLOT_W;
  localparam int SECTORS_LSB = DEST_LSB + 2;
  localparam int KEY_LSB     = SECTORS_LSB + SECTORS;

  logic [ENTRY_W-1:0]         push_entry;

  // Beyond the head and the second entry's key the entries stay inside the
  // FIFO
  /* verilator lint_off UNUSEDSIGNAL */
  logic [RC_FIFO-1:0]         entry_valid;
  logic [RC_FIFO*ENTRY_W-1:0] entries;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [KEY_W-1:0]           key_head;
  logic [KEY_W-1:0]           key_second;
  logic [KEY_W-1:0]           key_arriving;
  logic [KEYS-1:0]            match_head;
  logic [KEYS-1:0]            match_second;
  logic [KEYS-1:0]            match_arriving;
  logic [KEYS-1:0]            hold_next;
  logic [KEYS-1:0]            hold_match;

  assign push_entry = {rc_set, rc_way, rc_sectors, rc_dest, rc_slot};

  // ---------------------------------------------------------------------------
  // FIFO
  // ---------------------------------------------------------------------------
  command_fifo #(
    .WIDTH (ENTRY_W),
    .DEPTH (RC_FIFO)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (rc_valid),
    .push_data (push_entry),
    .pop       (grant_last),
    .valid     (entry_valid),
    .entries   (entries)
  );

  assign head_valid   = entry_valid[0];
  assign head_set     = entries[KEY_LSB + WAY_W +: SET_W];
  assign head_way     = entries[KEY_LSB         +: WAY_W];
  assign head_sectors = entries[SECTORS_LSB     +: SECTORS];
  assign head_dest    = entries[DEST_LSB        +: 2];
  assign head_slot    = entries[SLOT_LSB        +: SLOT_W];

  // ---------------------------------------------------------------------------
  // Hold flag of the next head
  // ---------------------------------------------------------------------------
  // Only the entry that is head in the next cycle needs its flag, and that is
  // the head, the second entry or the arriving command. Matching all three
  // keeps the late grant out of the compares.
  assign key_head     = entries[KEY_LSB +: KEY_W];
  assign key_second   = entries[ENTRY_W + KEY_LSB +: KEY_W];
  assign key_arriving = {rc_set, rc_way};

  always_comb begin
    for (int k = 0; k < KEYS; k++) begin
      match_head[k]     = hold_valid[k] & (hold_key[k*KEY_W +: KEY_W] == key_head);
      match_second[k]   = hold_valid[k] & (hold_key[k*KEY_W +: KEY_W] == key_second);
      match_arriving[k] = hold_valid[k] & (hold_key[k*KEY_W +: KEY_W] == key_arriving);
    end
  end

  always_comb begin
    if (grant_last) begin
      hold_next = entry_valid[1] ? match_second : match_arriving;
    end
    else begin
      hold_next = entry_valid[0] ? match_head : match_arriving;
    end
  end

  // The arriving command and the arriving local key are inputs late in the
  // cycle, so the matches are kept one flop a key and joined after the flops,
  // where the grant has time to spare.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_match <= '0;
      rc_credit  <= 1'b0;
    end
    else begin
      hold_match <= hold_next;
      rc_credit  <= grant_last;
    end
  end

  assign head_hold = |hold_match;

endmodule
