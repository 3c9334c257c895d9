// ============================================================================
// remote_out.sv : two-entry buffer of remote lines toward the spine
// ============================================================================

module remote_out
  import l1d_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  // Remote reads
  input  logic                   remote_start,
  output logic                   remote_room,
  input  logic                   push,
  input  logic [1:0]             push_dest,
  input  logic [SLOT_W-1:0]      push_slot,
  input  logic [SECTORS-1:0]     push_sectors,
  input  logic [LINE_BITS-1:0]   push_data,

  // Lanes out
  output logic                   ro_valid,
  output logic [1:0]             ro_dest,
  output logic [SLOT_W-1:0]      ro_slot,
  output logic [SECTORS-1:0]     ro_sectors,
  output logic [LINE_BITS-1:0]   ro_data,
  input  logic                   ro_taken
);

  localparam int ENTRIES = 2;

  logic                   second_valid;
  logic [1:0]             second_dest;
  logic [SLOT_W-1:0]      second_slot;
  logic [SECTORS-1:0]     second_sectors;
  logic [LINE_BITS-1:0]   second_data;
  logic                   head_load;
  logic                   second_load;
  logic                   head_clock;
  logic                   second_clock;
  logic [1:0]             credits;

  // ---------------------------------------------------------------------------
  // Entry control
  // ---------------------------------------------------------------------------
  // The head feeds the lanes straight from its flops. It takes the second
  // entry whenever that one is valid, otherwise the pushed line, so its
  // data select never waits for ro_taken.
  assign head_load   = (~ro_valid & push) | (ro_taken & (second_valid | push));
  assign second_load = push & ((ro_valid & ~ro_taken) | (ro_taken & second_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ro_valid     <= 1'b0;
      second_valid <= 1'b0;
    end
    else begin
      ro_valid     <= second_valid | push | (ro_valid & ~ro_taken);
      second_valid <= second_load | (second_valid & ~ro_taken);
    end
  end

  // ---------------------------------------------------------------------------
  // Read credits
  // ---------------------------------------------------------------------------
  // Counts the entries not yet promised to a granted remote read, so a grant
  // always finds its entry when its line arrives two cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'(ENTRIES);
    end
    else begin
      credits <= credits - 2'(remote_start) + 2'(ro_taken);
    end
  end

  assign remote_room = credits != 2'd0;

  // ---------------------------------------------------------------------------
  // Headers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ro_dest        <= '0;
      ro_slot        <= '0;
      ro_sectors     <= '0;
      second_dest    <= '0;
      second_slot    <= '0;
      second_sectors <= '0;
    end
    else begin
      if (head_load) begin
        ro_dest    <= second_valid ? second_dest    : push_dest;
        ro_slot    <= second_valid ? second_slot    : push_slot;
        ro_sectors <= second_valid ? second_sectors : push_sectors;
      end
      if (second_load) begin
        second_dest    <= push_dest;
        second_slot    <= push_slot;
        second_sectors <= push_sectors;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Line data
  // ---------------------------------------------------------------------------
  clock_gate u_head_gate (
    .clk_in      (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .clk_out     (head_clock)
  );

  // The second entry's data takes every pushed line. It is read only while
  // second_valid is set, which only a second_load sets, and every push in
  // that time is a second_load too. The gate is clocked about 160 ps ahead
  // of its registers, and an enable through the ro_taken input missed its
  // setup.
  clock_gate u_second_gate (
    .clk_in      (clk),
    .enable      (push),
    .test_enable (test_enable),
    .clk_out     (second_clock)
  );

  always_ff @(posedge head_clock) begin
    ro_data <= second_valid ? second_data : push_data;
  end

  always_ff @(posedge second_clock) begin
    second_data <= push_data;
  end

endmodule
