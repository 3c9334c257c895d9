// ============================================================================
// store_buffer.sv : store data from acceptance until its command
// ============================================================================

module store_buffer
  import l1d_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  input  logic                     write,
  input  logic [SECTOR_BITS-1:0]   write_data,
  input  logic [STRB_W-1:0]        write_strobe,

  input  logic                     pop,
  output logic [SECTOR_BITS-1:0]   head_data,
  output logic [STRB_W-1:0]        head_strobe,

  output logic                     room
);

  localparam int POINTER_W = $clog2(STORE_BUF);
  localparam int ENTRY_W   = SECTOR_BITS + STRB_W;

  logic [STORE_BUF*ENTRY_W-1:0] entries;
  logic [POINTER_W-1:0]         write_pointer;
  logic [POINTER_W-1:0]         read_pointer;
  logic [POINTER_W:0]           count;
  logic [POINTER_W-1:0]         read_pointer_next;
  logic [ENTRY_W-1:0]           next_entry;
  logic                         head_load;
  logic                         head_clock;
  logic [ENTRY_W-1:0]           head;

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------
  assign read_pointer_next = read_pointer + POINTER_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end
    else begin
      write_pointer <= write_pointer + POINTER_W'(write);
      read_pointer  <= read_pointer_next;
      count         <= count + (POINTER_W+1)'(write) - (POINTER_W+1)'(pop);
    end
  end

  // The port's ready is registered, so room is kept for one more store
  assign room = count <= (POINTER_W+1)'(STORE_BUF - 2);

  // ---------------------------------------------------------------------------
  // Entries, one clock gate each
  // ---------------------------------------------------------------------------
  for (genvar k = 0; k < STORE_BUF; k++) begin : g_entry
    logic               entry_clock;
    logic [ENTRY_W-1:0] entry;

    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (write & (write_pointer == POINTER_W'(k))),
      .test_enable (test_enable),
      .clk_out     (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {write_strobe, write_data};
    end

    assign entries[k*ENTRY_W +: ENTRY_W] = entry;
  end

  // ---------------------------------------------------------------------------
  // Head register
  // ---------------------------------------------------------------------------
  // The head is selected a cycle ahead, so the merge in the banks starts from
  // flops. A store written into an empty buffer goes straight to the head.
  // The data select leaves out the write itself: without one the buffer is
  // empty after the edge and the head is not read, and the late core valid
  // then drives only the clock gate's enable.
  logic write_to_head;

  always_comb begin
    next_entry = '0;
    for (int k = 0; k < STORE_BUF; k++) begin
      next_entry |= {ENTRY_W{read_pointer_next == POINTER_W'(k)}} & entries[k*ENTRY_W +: ENTRY_W];
    end
  end

  assign write_to_head = write_pointer == read_pointer_next;
  assign head_load     = pop | (write & write_to_head);

  clock_gate u_head_gate (
    .clk_in      (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .clk_out     (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (write_to_head) begin
      head <= {write_strobe, write_data};
    end
    else begin
      head <= next_entry;
    end
  end

  assign head_data   = head[0 +: SECTOR_BITS];
  assign head_strobe = head[SECTOR_BITS +: STRB_W];

endmodule
