// ============================================================================
// l1d_pkg.sv : cache geometry, queue depths and command codes
// ============================================================================

package l1d_pkg;

  // ---------------------------------------------------------------------------
  // Geometry
  // ---------------------------------------------------------------------------
  localparam int CORES        = 4;
  localparam int SETS         = 64;
  localparam int WAYS         = 4;
  localparam int SECTORS      = 4;
  localparam int ADDR_W       = 40;
  localparam int TAG_W        = 27;
  localparam int SET_W        = 6;
  localparam int WAY_W        = 2;
  localparam int ID_W         = 6;
  localparam int SECTOR_BITS  = 256;
  localparam int LINE_BITS    = 1024;
  localparam int STRB_W       = 32;

  // ---------------------------------------------------------------------------
  // Queue depths
  // ---------------------------------------------------------------------------
  localparam int FILL_SLOTS   = 4;
  localparam int SLOT_W       = 2;
  localparam int SPINE_FIFO   = 8;
  localparam int LC_FIFO      = 4;
  localparam int RC_FIFO      = 4;
  localparam int RC_GROUPS    = 3;
  localparam int STORE_BUF    = 8;
  localparam int MISS_Q       = 8;
  localparam int L2_RSP_BUF   = 4;
  localparam int PART_SCAN    = 4;
  localparam int TOP_SCAN     = 20;

  // ---------------------------------------------------------------------------
  // Command stream operations
  // ---------------------------------------------------------------------------
  localparam logic [2:0] OP_READ   = 3'd0;
  localparam logic [2:0] OP_STORE  = 3'd1;
  localparam logic [2:0] OP_SPOP   = 3'd2;
  localparam logic [2:0] OP_FILL   = 3'd3;
  localparam logic [2:0] OP_RETURN = 3'd4;
  localparam logic [2:0] OP_RSLOT  = 3'd5;
  localparam logic [2:0] OP_STACK  = 3'd6;

endpackage
