// ============================================================================
// command_pipe.sv : issue and the access and data stages
// ============================================================================

module command_pipe
  import l1d_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // Local stream head
  input  logic                          head_valid,
  input  logic [2:0]                    head_op,
  input  logic [SET_W-1:0]              head_set,
  input  logic [WAY_W-1:0]              head_way,
  input  logic [SECTORS-1:0]            head_sectors,
  input  logic [ID_W-1:0]               head_id,
  input  logic [SLOT_W-1:0]             head_slot,
  input  logic [BANKS-1:0]              head_banks,
  input  logic                          local_last,
  output logic                          local_request,
  output logic                          local_issue,
  output logic                          local_fill,

  // Remote heads
  input  logic [RC_GROUPS-1:0]          remote_valid,
  input  logic [RC_GROUPS-1:0]          remote_hold,
  input  logic                          remote_room,
  input  logic [RC_GROUPS*SECTORS-1:0]  remote_sectors,
  input  logic [RC_GROUPS*2-1:0]        remote_dest,
  input  logic [RC_GROUPS*SLOT_W-1:0]   remote_slot,
  input  logic [RC_GROUPS-1:0]          remote_last,
  output logic [RC_GROUPS-1:0]          remote_request,
  output logic [RC_GROUPS*BANKS-1:0]    remote_banks,

  // Store write slot
  output logic [BANKS-1:0]              blocked_banks,
  output logic                          write_valid,
  output logic [SET_W-1:0]              write_set,
  output logic [WAY_W-1:0]              write_way,
  output logic [SECTORS-1:0]            write_sectors,
  output logic                          access_store_valid,
  output logic [SET_W+WAY_W-1:0]        access_store_key,

  // Local data stage
  output logic                          data_read,
  output logic                          data_stack,
  output logic                          data_release,
  output logic                          data_rslot,
  output logic                          data_slot_op,
  output logic                          data_store_pop,
  output logic [SECTORS-1:0]            data_sectors,
  output logic [ID_W-1:0]               data_id,
  output logic [SLOT_W-1:0]             data_slot,

  // Remote data stage
  output logic                          remote_data_valid,
  output logic [1:0]                    remote_data_dest,
  output logic [SLOT_W-1:0]             remote_data_slot,
  output logic [SECTORS-1:0]            remote_data_sectors
);

  localparam int SECTORS_PER_BANK = SECTORS / BANKS;

  // ---------------------------------------------------------------------------
  // Local issue
  // ---------------------------------------------------------------------------
  // A STORE reads at its issue and writes two edges later. Younger commands
  // that use a bank wait until that write is done, while commands without a
  // bank go on, because they neither read nor write the array.
  logic access_store;
  logic data_store;
  logic store_block;

  assign store_block   = access_store | data_store;
  assign local_request = head_valid & (|head_banks) & ~store_block;
  assign local_issue   = head_valid & (~(|head_banks) | local_last);
  assign local_fill    = head_op == OP_FILL;

  // ---------------------------------------------------------------------------
  // Remote requests
  // ---------------------------------------------------------------------------
  assign remote_request = remote_valid & ~remote_hold & {RC_GROUPS{remote_room}};

  always_comb begin
    for (int g = 0; g < RC_GROUPS; g++) begin
      for (int b = 0; b < BANKS; b++) begin
        remote_banks[g*BANKS + b] = |remote_sectors[g*SECTORS + b*SECTORS_PER_BANK +: SECTORS_PER_BANK];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Local access stage
  // ---------------------------------------------------------------------------
  logic                 access_read;
  logic                 access_spop;
  logic                 access_fill;
  logic                 access_return;
  logic                 access_rslot;
  logic                 access_stack;
  logic [SET_W-1:0]     access_set;
  logic [WAY_W-1:0]     access_way;
  logic [SECTORS-1:0]   access_sectors;
  logic [ID_W-1:0]      access_id;
  logic [SLOT_W-1:0]    access_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_read   <= 1'b0;
      access_store  <= 1'b0;
      access_spop   <= 1'b0;
      access_fill   <= 1'b0;
      access_return <= 1'b0;
      access_rslot  <= 1'b0;
      access_stack  <= 1'b0;
    end
    else begin
      access_read   <= local_issue & (head_op == OP_READ);
      access_store  <= local_issue & (head_op == OP_STORE);
      access_spop   <= local_issue & (head_op == OP_SPOP);
      access_fill   <= local_issue & (head_op == OP_FILL);
      access_return <= local_issue & (head_op == OP_RETURN);
      access_rslot  <= local_issue & (head_op == OP_RSLOT);
      access_stack  <= local_issue & (head_op == OP_STACK);
    end
  end

  always_ff @(posedge clk) begin
    if (local_issue) begin
      access_set     <= head_set;
      access_way     <= head_way;
      access_sectors <= head_sectors;
      access_id      <= head_id;
      access_slot    <= head_slot;
    end
  end

  assign access_store_valid = access_store;
  assign access_store_key   = {access_set, access_way};

  // ---------------------------------------------------------------------------
  // Local data stage
  // ---------------------------------------------------------------------------
  logic data_spop;
  logic data_fill;
  logic data_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_read   <= 1'b0;
      data_store  <= 1'b0;
      data_spop   <= 1'b0;
      data_fill   <= 1'b0;
      data_return <= 1'b0;
      data_rslot  <= 1'b0;
      data_stack  <= 1'b0;
    end
    else begin
      data_read   <= access_read;
      data_store  <= access_store;
      data_spop   <= access_spop;
      data_fill   <= access_fill;
      data_return <= access_return;
      data_rslot  <= access_rslot;
      data_stack  <= access_stack;
    end
  end

  always_ff @(posedge clk) begin
    write_set    <= access_set;
    write_way    <= access_way;
    data_sectors <= access_sectors;
    data_id      <= access_id;
    data_slot    <= access_slot;
  end

  assign data_release   = data_fill | data_return;
  assign data_slot_op   = data_fill | data_return | data_rslot;
  assign data_store_pop = data_store | data_spop;
  assign write_valid    = data_store;
  assign write_sectors  = data_sectors;

  // ---------------------------------------------------------------------------
  // Banks closed to a new remote read
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0] write_banks;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_banks[b] = data_store & (|data_sectors[b*SECTORS_PER_BANK +: SECTORS_PER_BANK]);
    end
  end

  // With two sectors a bank, a read started now also holds the bank in the
  // next cycle, so it must miss the write slot that follows as well.
  if (BANKS == 4) begin : g_blocked_one_phase
    assign blocked_banks = write_banks;
  end
  else begin : g_blocked_two_phases
    logic [BANKS-1:0] write_banks_next;

    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        write_banks_next[b] = access_store & (|access_sectors[b*SECTORS_PER_BANK +: SECTORS_PER_BANK]);
      end
    end

    assign blocked_banks = write_banks | write_banks_next;
  end

  // ---------------------------------------------------------------------------
  // Remote access and data stages
  // ---------------------------------------------------------------------------
  logic                 remote_access_valid;
  logic [1:0]           remote_access_dest;
  logic [SLOT_W-1:0]    remote_access_slot;
  logic [SECTORS-1:0]   remote_access_sectors;
  logic [1:0]           granted_dest;
  logic [SLOT_W-1:0]    granted_slot;
  logic [SECTORS-1:0]   granted_sectors;

  always_comb begin
    granted_dest    = '0;
    granted_slot    = '0;
    granted_sectors = '0;
    for (int g = 0; g < RC_GROUPS; g++) begin
      granted_dest    |= {2{remote_last[g]}}       & remote_dest[g*2 +: 2];
      granted_slot    |= {SLOT_W{remote_last[g]}}  & remote_slot[g*SLOT_W +: SLOT_W];
      granted_sectors |= {SECTORS{remote_last[g]}} & remote_sectors[g*SECTORS +: SECTORS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remote_access_valid <= 1'b0;
      remote_data_valid   <= 1'b0;
    end
    else begin
      remote_access_valid <= |remote_last;
      remote_data_valid   <= remote_access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|remote_last) begin
      remote_access_dest    <= granted_dest;
      remote_access_slot    <= granted_slot;
      remote_access_sectors <= granted_sectors;
    end
    remote_data_dest    <= remote_access_dest;
    remote_data_slot    <= remote_access_slot;
    remote_data_sectors <= remote_access_sectors;
  end

endmodule
