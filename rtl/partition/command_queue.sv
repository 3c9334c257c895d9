// ============================================================================
// command_queue.sv : local command stream receive FIFO
// ============================================================================

module command_queue
  import l1d_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // Command stream from the spine
  input  logic                       lc_valid,
  input  logic [2:0]                 lc_op,
  input  logic [SET_W-1:0]           lc_set,
  input  logic [WAY_W-1:0]           lc_way,
  input  logic [SECTORS-1:0]         lc_sectors,
  input  logic [ID_W-1:0]            lc_id,
  input  logic [SLOT_W-1:0]          lc_slot,
  output logic                       lc_credit,

  // Head of the stream
  input  logic                       issue,
  output logic                       head_valid,
  output logic [2:0]                 head_op,
  output logic [SET_W-1:0]           head_set,
  output logic [WAY_W-1:0]           head_way,
  output logic [SECTORS-1:0]         head_sectors,
  output logic [ID_W-1:0]            head_id,
  output logic [SLOT_W-1:0]          head_slot,
  output logic [BANKS-1:0]           head_banks,

  // Queued and arriving bank writes, for the remote read hold
  output logic [LC_FIFO:0]           hold_valid,
  output logic [(LC_FIFO+1)*(SET_W+WAY_W)-1:0] hold_key
);

  // ---------------------------------------------------------------------------
  // Entry layout
  // ---------------------------------------------------------------------------
  localparam int SECTORS_PER_BANK = SECTORS / BANKS;
  localparam int KEY_W            = SET_W + WAY_W;
  localparam int ENTRY_W          = BANKS + 3 + SET_W + WAY_W + SECTORS + ID_W + SLOT_W;

  localparam int SLOT_LSB    = 0;
  localparam int ID_LSB      = SLOT_LSB + SLOT_W;
  localparam int SECTORS_LSB = ID_LSB + ID_W;
  localparam int WAY_LSB     = SECTORS_LSB + SECTORS;
  localparam int SET_LSB     = WAY_LSB + WAY_W;
  localparam int OP_LSB      = SET_LSB + SET_W;
  localparam int BANKS_LSB   = OP_LSB + 3;

  logic                       bank_op;
  logic                       push_write;
  logic [BANKS-1:0]           push_banks;
  logic [ENTRY_W-1:0]         push_entry;
  logic [LC_FIFO-1:0]         entry_valid;
  logic [LC_FIFO*ENTRY_W-1:0] entries;

  // ---------------------------------------------------------------------------
  // Banks used, decoded on arrival
  // ---------------------------------------------------------------------------
  assign bank_op = (lc_op == OP_READ) | (lc_op == OP_STORE) | (lc_op == OP_FILL);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      push_banks[b] = bank_op & (|lc_sectors[b*SECTORS_PER_BANK +: SECTORS_PER_BANK]);
    end
  end

  assign push_entry = {push_banks, lc_op, lc_set, lc_way, lc_sectors, lc_id, lc_slot};

  // ---------------------------------------------------------------------------
  // FIFO
  // ---------------------------------------------------------------------------
  command_fifo #(
    .WIDTH (ENTRY_W),
    .DEPTH (LC_FIFO)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (lc_valid),
    .push_data (push_entry),
    .pop       (issue),
    .valid     (entry_valid),
    .entries   (entries)
  );

  assign head_valid   = entry_valid[0];
  assign head_banks   = entries[BANKS_LSB   +: BANKS];
  assign head_op      = entries[OP_LSB      +: 3];
  assign head_set     = entries[SET_LSB     +: SET_W];
  assign head_way     = entries[WAY_LSB     +: WAY_W];
  assign head_sectors = entries[SECTORS_LSB +: SECTORS];
  assign head_id      = entries[ID_LSB      +: ID_W];
  assign head_slot    = entries[SLOT_LSB    +: SLOT_W];

  // ---------------------------------------------------------------------------
  // Write keys {set, way}
  // ---------------------------------------------------------------------------
  // The spine can install a line while its FILL still waits here behind
  // STOREs, so a FILL holds remote reads as a STORE does. A FILL writes in
  // the grant cycle that pops it and needs no key beyond the FIFO; a STORE's
  // key follows it into the access stage.
  assign push_write = (lc_op == OP_STORE) | (lc_op == OP_FILL);

  always_comb begin
    for (int i = 0; i < LC_FIFO; i++) begin
      logic [2:0] op;

      op                              = entries[i*ENTRY_W + OP_LSB +: 3];
      hold_valid[i]                   = entry_valid[i] & ((op == OP_STORE) | (op == OP_FILL));
      hold_key[i*KEY_W +: KEY_W]      = entries[i*ENTRY_W + WAY_LSB +: KEY_W];
    end
    hold_valid[LC_FIFO]               = lc_valid & push_write;
    hold_key[LC_FIFO*KEY_W +: KEY_W]  = {lc_set, lc_way};
  end

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lc_credit <= 1'b0;
    end
    else begin
      lc_credit <= issue;
    end
  end

endmodule
