// ============================================================================
// return_mux.sv : response select and core return register
// ============================================================================

module return_mux
  import l1d_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  // Data stage
  input  logic                   data_read,
  input  logic                   data_stack,
  input  logic                   data_slot_op,
  input  logic                   slot_returnable,
  input  logic [SECTORS-1:0]     data_sectors,
  input  logic [ID_W-1:0]        data_id,
  input  logic [LINE_BITS-1:0]   read_line,
  input  logic [LINE_BITS-1:0]   fill_line,

  // Core return port
  output logic                   c_rsp_valid,
  output logic                   c_rsp_write,
  output logic [ID_W-1:0]        c_rsp_id,
  output logic [SECTORS-1:0]     c_rsp_sectors,
  output logic [LINE_BITS-1:0]   c_rsp_data
);

  logic responds;
  logic response_valid;

  // An RSLOT whose line has not arrived loads the register without a valid,
  // which keeps the select of the wide data free of the arrival check.
  assign responds       = data_read | data_stack | data_slot_op;
  assign response_valid = data_read | data_stack | (data_slot_op & slot_returnable);

  // ---------------------------------------------------------------------------
  // Valid and header
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_rsp_valid   <= 1'b0;
      c_rsp_write   <= 1'b0;
      c_rsp_id      <= '0;
      c_rsp_sectors <= '0;
    end
    else begin
      c_rsp_valid <= response_valid;
      if (responds) begin
        c_rsp_write   <= data_stack;
        c_rsp_id      <= data_id;
        c_rsp_sectors <= data_sectors;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Line data, one clock gate a sector
  // ---------------------------------------------------------------------------
  // Sectors not asked for are returned as zero, and so is a store
  // acknowledgement's whole line.
  for (genvar s = 0; s < SECTORS; s++) begin : g_sector
    logic                   read_select;
    logic                   fill_select;
    logic [SECTOR_BITS-1:0] sector_data;
    logic                   sector_clock;
    logic [SECTOR_BITS-1:0] sector_register;

    assign read_select = data_read    & data_sectors[s];
    assign fill_select = data_slot_op & data_sectors[s];
    assign sector_data = ({SECTOR_BITS{read_select}} & read_line[s*SECTOR_BITS +: SECTOR_BITS])
                       | ({SECTOR_BITS{fill_select}} & fill_line[s*SECTOR_BITS +: SECTOR_BITS]);

    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (responds),
      .test_enable (test_enable),
      .clk_out     (sector_clock)
    );

    always_ff @(posedge sector_clock) begin
      sector_register <= sector_data;
    end

    assign c_rsp_data[s*SECTOR_BITS +: SECTOR_BITS] = sector_register;
  end

endmodule
