// ============================================================================
// store_data.sv : one core's store data from arrival to L2
// ============================================================================

module store_data
  import l1d_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  // Store arrival from the partition
  input  logic                   push,
  input  logic [SECTOR_BITS-1:0] push_wdata,
  input  logic [STRB_W-1:0]      push_wstrb,

  // Head toward l2_link
  output logic [SECTOR_BITS-1:0] head_wdata,
  output logic [STRB_W-1:0]      head_wstrb,
  input  logic                   pop
);

  localparam int INDEX_W = $clog2(SPINE_FIFO);

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  // Stores arrive and leave for L2 in program order. A store's request credit
  // comes back only once it has left, so an arrival always finds a free entry.
  // Each entry has its own clock gate, so the late arrival drives eight gate
  // enables rather than the load multiplexers of 2,304 flip-flops. Each entry
  // is a register of its own in its generate block, because one array written
  // on eight clocks reads as a memory.
  logic [SPINE_FIFO-1:0][SECTOR_BITS-1:0] entry_wdata;
  logic [SPINE_FIFO-1:0][STRB_W-1:0]      entry_wstrb;
  logic [INDEX_W-1:0]                     head;
  logic [INDEX_W-1:0]                     tail;

  for (genvar e = 0; e < SPINE_FIFO; e++) begin : g_entry
    logic                   entry_clock;
    logic [SECTOR_BITS-1:0] wdata;
    logic [STRB_W-1:0]      wstrb;

    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (push & (tail == INDEX_W'(e))),
      .test_enable (test_enable),
      .clk_out     (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      wdata <= push_wdata;
      wstrb <= push_wstrb;
    end

    assign entry_wdata[e] = wdata;
    assign entry_wstrb[e] = wstrb;
  end

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end
    else begin
      head <= head + INDEX_W'(pop);
      tail <= tail + INDEX_W'(push);
    end
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------
  assign head_wdata = entry_wdata[head];
  assign head_wstrb = entry_wstrb[head];

endmodule
