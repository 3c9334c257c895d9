// ============================================================================
// line_valid.sv : line valid bits of all cores, sets and ways
// ============================================================================

module line_valid
  import l1d_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Lookup reads, one per core: set at issue and at the compare stage
  input  logic [CORES*SET_W-1:0]      issue_set,
  input  logic [CORES*SET_W-1:0]      look_set,
  output logic [CORES*CORES*WAYS-1:0] look_valid,

  // Victim choice read
  input  logic [1:0]                  fill_core,
  input  logic [SET_W-1:0]            fill_set,
  output logic [WAYS-1:0]             fill_valid,

  // Store invalidations (R3)
  input  logic [CORES-1:0]            store_valid,
  input  logic [CORES*SET_W-1:0]      store_set,
  input  logic [CORES*CORES*WAYS-1:0] store_mask,

  // Victim clear
  input  logic                        victim_valid,
  input  logic [1:0]                  victim_core,
  input  logic [SET_W-1:0]            victim_set,
  input  logic [WAY_W-1:0]            victim_way,

  // Install
  input  logic                        install_valid,
  input  logic [1:0]                  install_core,
  input  logic [SET_W-1:0]            install_set,
  input  logic [WAY_W-1:0]            install_way,

  // Configuration change (R9)
  input  logic                        config_clear,
  input  logic [CORES*WAYS-1:0]       config_mask
);

  localparam int BITS = CORES * WAYS;

  // --------------------------------------------------------------------------
  // Next state
  // --------------------------------------------------------------------------
  // Every write arrives from a register one cycle ahead of the edge that
  // applies it. Reads return the value after that edge, so a lookup or
  // victim choice in the same cycle already sees the write.
  logic [BITS-1:0] valid_q [SETS];

  function automatic logic [BITS-1:0] updated(input logic [BITS-1:0]  row,
                                              input logic [SET_W-1:0] set);
    logic [BITS-1:0] clear;
    logic [BITS-1:0] set_bits;

    clear    = '0;
    set_bits = '0;

    for (int k = 0; k < CORES; k++) begin
      logic hit;
      hit   = store_valid[k] && store_set[k * SET_W +: SET_W] == set;
      clear = clear | ({BITS{hit}} & store_mask[k * BITS +: BITS]);
    end

    if (victim_valid && victim_set == set) begin
      clear = clear | (BITS'(1) << {victim_core, victim_way});
    end

    if (config_clear) begin
      clear = clear | config_mask;
    end

    if (install_valid && install_set == set) begin
      set_bits = BITS'(1) << {install_core, install_way};
    end

    return (row & ~clear) | set_bits;
  endfunction

  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      if (!rst_n) begin
        valid_q[s] <= '0;
      end
      else begin
        valid_q[s] <= updated(valid_q[s], SET_W'(s));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lookup reads
  // --------------------------------------------------------------------------
  // Each core's row is read in the issue cycle, beside the SRAM read, into a
  // register that then holds the same value as the row itself. The compare
  // stage applies only the writes pending for its own edge, so the 64-way
  // read stays off the path from the SRAMs to the hit vector.
  logic [BITS-1:0] look_row [CORES];

  always_ff @(posedge clk) begin
    for (int k = 0; k < CORES; k++) begin
      if (!rst_n) begin
        look_row[k] <= '0;
      end
      else begin
        look_row[k] <= updated(valid_q[issue_set[k * SET_W +: SET_W]], issue_set[k * SET_W +: SET_W]);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < CORES; k++) begin
      look_valid[k * BITS +: BITS] = updated(look_row[k], look_set[k * SET_W +: SET_W]);
    end
  end

  logic [BITS-1:0] fill_row;

  always_comb begin
    fill_row   = updated(valid_q[fill_set], fill_set);
    fill_valid = '0;
    for (int k = 0; k < CORES; k++) begin
      if (fill_core == 2'(k)) begin
        fill_valid = fill_row[k * WAYS +: WAYS];
      end
    end
  end

endmodule
