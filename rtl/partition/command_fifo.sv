// ============================================================================
// command_fifo.sv : shift FIFO with its head in fixed flops
// ============================================================================

module command_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,

  output logic [DEPTH-1:0]       valid,
  output logic [DEPTH*WIDTH-1:0] entries
);

  logic [DEPTH-1:0]       valid_above;
  logic [DEPTH-1:0]       valid_below;
  logic [DEPTH*WIDTH-1:0] entries_above;
  logic [DEPTH-1:0]       valid_next;
  logic [DEPTH*WIDTH-1:0] entries_next;

  assign valid_above   = {1'b0, valid[DEPTH-1:1]};
  assign valid_below   = {valid[DEPTH-2:0], 1'b1};
  assign entries_above = {{WIDTH{1'b0}}, entries[DEPTH*WIDTH-1:WIDTH]};

  // Entries move down on a pop and a push lands in the first free entry.
  // Free entries take the pushed value whether or not it is pushed, so the
  // late pop only selects between two ready values.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [WIDTH-1:0] shifted;
      logic [WIDTH-1:0] kept;

      shifted = valid_above[i] ? entries_above[i*WIDTH +: WIDTH] : push_data;
      kept    = valid[i]       ? entries[i*WIDTH +: WIDTH]       : push_data;

      entries_next[i*WIDTH +: WIDTH] = pop ? shifted : kept;
      valid_next[i] = pop ? (valid_above[i] | (push & valid[i]))
                          : (valid[i] | (push & valid_below[i]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end
    else begin
      valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    entries <= entries_next;
  end

endmodule
