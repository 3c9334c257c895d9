// ============================================================================
// bank.sv : sector bank with its SRAMs, arbiter and read data
// ============================================================================

module bank
  import l1d_pkg::*;
#(
  parameter int BANKS = 4,
  parameter int INDEX = 0
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      test_enable,

  // Arbitration
  input  logic                                      local_request,
  input  logic [BANKS-1:0]                          local_banks,
  input  logic [RC_GROUPS-1:0]                      remote_request,
  input  logic [RC_GROUPS*BANKS-1:0]                remote_banks,
  input  logic [BANKS-1:0]                          blocked_banks,
  output logic                                      local_last,
  output logic [RC_GROUPS-1:0]                      remote_last,
  output logic                                      remote_start,

  // Local stream head
  input  logic [SET_W-1:0]                          local_set,
  input  logic [WAY_W-1:0]                          local_way,
  input  logic [SECTORS/BANKS-1:0]                  local_sectors,
  input  logic                                      local_fill,

  // Remote heads
  input  logic [RC_GROUPS*SET_W-1:0]                remote_set,
  input  logic [RC_GROUPS*WAY_W-1:0]                remote_way,
  input  logic [RC_GROUPS*(SECTORS/BANKS)-1:0]      remote_sectors,

  // Store write slot
  input  logic                                      write_valid,
  input  logic [SET_W-1:0]                          write_set,
  input  logic [WAY_W-1:0]                          write_way,
  input  logic [SECTORS/BANKS-1:0]                  write_sectors,
  input  logic [SECTOR_BITS-1:0]                    store_data,
  input  logic [STRB_W-1:0]                         store_strobe,

  // Fill data of this bank's sectors
  input  logic [(SECTORS/BANKS)*SECTOR_BITS-1:0]    fill_data,

  // Read data register
  output logic [(SECTORS/BANKS)*SECTOR_BITS-1:0]    read_data
);

  localparam int PAIRS  = SECTORS / BANKS;
  localparam int HALF   = SECTOR_BITS / 2;
  localparam int KEY_W  = SET_W + WAY_W;

  logic                 bank_local;
  logic [RC_GROUPS-1:0] bank_remote;
  logic [RC_GROUPS-1:0] remote_select;
  logic [KEY_W-1:0]     remote_address;
  logic                 bank_second;
  logic                 write_slot;
  logic [KEY_W-1:0]     address;

  // ---------------------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------------------
  bank_arbiter #(
    .BANKS (BANKS),
    .INDEX (INDEX)
  ) u_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .local_request  (local_request),
    .local_banks    (local_banks),
    .remote_request (remote_request),
    .remote_banks   (remote_banks),
    .blocked_banks  (blocked_banks),
    .local_last     (local_last),
    .remote_last    (remote_last),
    .remote_start   (remote_start),
    .bank_local     (bank_local),
    .bank_remote    (bank_remote),
    .remote_select  (remote_select),
    .bank_second    (bank_second)
  );

  // ---------------------------------------------------------------------------
  // Address
  // ---------------------------------------------------------------------------
  assign write_slot = write_valid & (|write_sectors);

  // The remote candidate's address arrives last, so it takes the final select
  always_comb begin
    remote_address = '0;
    for (int g = 0; g < RC_GROUPS; g++) begin
      remote_address |= {KEY_W{remote_select[g]}} & {remote_set[g*SET_W +: SET_W], remote_way[g*WAY_W +: WAY_W]};
    end
  end

  always_comb begin
    if (bank_local | write_slot) begin
      address = bank_local ? {local_set, local_way} : {write_set, write_way};
    end
    else begin
      address = remote_address;
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM pairs, one sector each
  // ---------------------------------------------------------------------------
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic                   phase;
    logic                   remote_access;
    logic                   enable;
    logic                   write;
    logic [SECTOR_BITS-1:0] merged;
    logic [SECTOR_BITS-1:0] write_data;
    logic [SECTOR_BITS-1:0] sram_data;
    logic                   read_pending;
    logic                   read_clock;
    logic [SECTOR_BITS-1:0] read_register;

    assign phase = (bank_second == 1'(p));

    always_comb begin
      remote_access = 1'b0;
      for (int g = 0; g < RC_GROUPS; g++) begin
        remote_access |= bank_remote[g] & remote_sectors[g*PAIRS + p];
      end
    end

    assign enable = (phase & bank_local & local_sectors[p])
                  | (phase & remote_access)
                  | (write_slot & write_sectors[p]);
    assign write  = write_slot | (bank_local & local_fill);

    // Store merge
    always_comb begin
      for (int i = 0; i < STRB_W; i++) begin
        merged[i*8 +: 8] = store_strobe[i] ? store_data[i*8 +: 8] : read_data[p*SECTOR_BITS + i*8 +: 8];
      end
    end

    assign write_data = write_slot ? merged : fill_data[p*SECTOR_BITS +: SECTOR_BITS];

    for (genvar h = 0; h < 2; h++) begin : g_half
      sram_256x128 u_sram (
        .clk   (clk),
        .ce    (enable),
        .we    (write),
        .addr  (address),
        .wdata (write_data[h*HALF +: HALF]),
        .rdata (sram_data[h*HALF +: HALF])
      );
    end

    // Read data register, loaded in the cycle after a read
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pending <= 1'b0;
      end
      else begin
        read_pending <= enable & ~write;
      end
    end

    clock_gate u_read_gate (
      .clk_in      (clk),
      .enable      (read_pending),
      .test_enable (test_enable),
      .clk_out     (read_clock)
    );

    always_ff @(posedge read_clock) begin
      read_register <= sram_data;
    end

    assign read_data[p*SECTOR_BITS +: SECTOR_BITS] = read_register;
  end

endmodule
