// ============================================================================
// req_stage.sv : core request port and credited pass-through
// ============================================================================

module req_stage
  import l1d_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  // Core request port
  input  logic                     c_req_valid,
  output logic                     c_req_ready,
  input  logic                     c_req_write,
  input  logic [ADDR_W-1:0]        c_req_addr,
  input  logic [SECTORS-1:0]       c_req_sectors,
  input  logic [ID_W-1:0]          c_req_id,
  input  logic [SECTOR_BITS-1:0]   c_req_wdata,
  input  logic [STRB_W-1:0]        c_req_wstrb,

  // Store buffer
  input  logic                     store_room,
  output logic                     store_write,

  // Request pass-through to the spine
  output logic                     sp_req_valid,
  output logic                     sp_req_write,
  output logic [ADDR_W-1:0]        sp_req_addr,
  output logic [SECTORS-1:0]       sp_req_sectors,
  output logic [ID_W-1:0]          sp_req_id,
  output logic [SECTOR_BITS-1:0]   sp_req_wdata,
  output logic [STRB_W-1:0]        sp_req_wstrb,
  input  logic                     sp_req_credit
);

  localparam int DEPTH     = 4;
  localparam int POINTER_W = 2;
  localparam int HEADER_W  = 1 + ADDR_W + SECTORS + ID_W;
  localparam int DATA_W    = SECTOR_BITS + STRB_W;
  localparam int CREDIT_W  = 4;

  logic                         accept;
  logic                         queued;
  logic                         credit_held;
  logic                         send;
  logic                         bypass;
  logic                         enqueue;
  logic                         dequeue;
  logic [POINTER_W-1:0]         write_pointer;
  logic [POINTER_W-1:0]         read_pointer;
  logic [POINTER_W:0]           count;
  logic [CREDIT_W-1:0]          credits;
  logic                         credit_returned;
  logic [HEADER_W-1:0]          in_header;
  logic [DATA_W-1:0]            in_data;
  logic [DEPTH*HEADER_W-1:0]    queue_header;
  logic [DEPTH*DATA_W-1:0]      queue_data;
  logic [HEADER_W-1:0]          head_header;
  logic [DATA_W-1:0]            head_data;
  logic                         send_clock;

  assign in_header = {c_req_write, c_req_addr, c_req_sectors, c_req_id};
  assign in_data   = {c_req_wstrb, c_req_wdata};

  // ---------------------------------------------------------------------------
  // Acceptance
  // ---------------------------------------------------------------------------
  assign accept      = c_req_valid & c_req_ready;
  assign store_write = accept & c_req_write;

  // Ready is registered from the state before this edge's acceptance, so it
  // asks for two free entries in the queue and in the store buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_req_ready <= 1'b0;
    end
    else begin
      c_req_ready <= (count <= (POINTER_W+1)'(DEPTH - 2)) & store_room;
    end
  end

  // ---------------------------------------------------------------------------
  // Send decision
  // ---------------------------------------------------------------------------
  // A request meets an empty queue and a held credit goes straight into the
  // output register, which the spine captures at the next edge.
  assign queued      = count != '0;
  assign credit_held = credits != '0;
  assign send        = credit_held & (queued | accept);
  assign bypass      = accept & ~queued & credit_held;
  assign enqueue     = accept & ~bypass;
  assign dequeue     = send & queued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer   <= '0;
      read_pointer    <= '0;
      count           <= '0;
      credits         <= CREDIT_W'(SPINE_FIFO);
      credit_returned <= 1'b0;
      sp_req_valid    <= 1'b0;
    end
    else begin
      write_pointer   <= write_pointer + POINTER_W'(enqueue);
      read_pointer    <= read_pointer + POINTER_W'(dequeue);
      count           <= count + (POINTER_W+1)'(enqueue) - (POINTER_W+1)'(dequeue);
      credits         <= credits - CREDIT_W'(send) + CREDIT_W'(credit_returned);
      credit_returned <= sp_req_credit;
      sp_req_valid    <= send;
    end
  end

  // ---------------------------------------------------------------------------
  // Queue, one clock gate an entry
  // ---------------------------------------------------------------------------
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic                entry_clock;
    logic [HEADER_W-1:0] entry_header;
    logic [DATA_W-1:0]   entry_data;

    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (enqueue & (write_pointer == POINTER_W'(k))),
      .test_enable (test_enable),
      .clk_out     (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_header <= in_header;
      entry_data   <= in_data;
    end

    assign queue_header[k*HEADER_W +: HEADER_W] = entry_header;
    assign queue_data[k*DATA_W +: DATA_W]       = entry_data;
  end

  always_comb begin
    head_header = '0;
    head_data   = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head_header |= {HEADER_W{read_pointer == POINTER_W'(k)}} & queue_header[k*HEADER_W +: HEADER_W];
      head_data   |= {DATA_W{read_pointer == POINTER_W'(k)}}   & queue_data[k*DATA_W +: DATA_W];
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {sp_req_write, sp_req_addr, sp_req_sectors, sp_req_id} <= '0;
    end
    else if (send) begin
      {sp_req_write, sp_req_addr, sp_req_sectors, sp_req_id} <= queued ? head_header : in_header;
    end
  end

  clock_gate u_send_gate (
    .clk_in      (clk),
    .enable      (send),
    .test_enable (test_enable),
    .clk_out     (send_clock)
  );

  always_ff @(posedge send_clock) begin
    {sp_req_wstrb, sp_req_wdata} <= queued ? head_data : in_data;
  end

endmodule
